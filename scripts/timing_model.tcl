foreach lib $::env(DCA_LIBS) { read_liberty $lib }
read_db $::env(DCA_ODB)
read_sdc $::env(DCA_SDC)
read_spef $::env(DCA_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
suppress_message STA 1010

# NOMINAL MODEL
# write_timing_model sets the derates aside while it works, so its model is
# the block without variation whatever the SDC says. It times the block
# without the port loads, and the nets keep the reduced parasitics of the
# first timing, so the writer comes first and the parasitics are read again
# after it.
write_timing_model -library_name $::env(DCA_LIBRARY) -cell_name dubbo_dca $::env(DCA_MODEL)
read_spef $::env(DCA_SPEF)

# BLOCK FIGURES
# The figures that the writer puts into each arc, taken from the block's own
# paths: the check value of each input (data delay less capture clock delay,
# plus the register's setup or hold time, the largest over all paths), the
# latest and earliest arrival at each output after a clock edge, and the
# shortest and longest clock tree. All are in ns.
proc ns {value} { format %.6f [expr {$value * 1e9}] }

proc source_port {clock} { get_full_name [lindex [get_property $clock sources] 0] }

proc tree_latencies {timing} {
  set rows {}
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 6
    set text [sta::redirect_string_end]
    set edge ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge [expr {$from eq $to ? $to : ""}]
      } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
        if {$edge eq ""} continue
        lappend rows "$timing tree [source_port $clock] $edge min $early" "$timing tree [source_port $clock] $edge max $late"
      } elseif {$line ne "" && ![regexp {^(Clock \S+|min\s+max|-+|(-?[\d.]+\s+)+(source latency|network latency \S+|skew)|-?[\d.]+ network latency \S+)$} $line]} {
        error "report_clock_latency line not understood: $line"
      }
    }
  }
  return $rows
}

proc figures {timing} {
  set rows {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL"} continue
          set key "[source_port [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set value [expr {$side eq "max" ? $data - [$end target_clk_delay] : [$end target_clk_delay] - $data}]
          set value [expr {$value + [$end margin]}]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
        }
        dict for {key value} $worst { lappend rows "$timing check $name $rf $check $key [ns $value]" }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach edge {rise fall} time [$clock waveform] {
        foreach rf {rise fall} {
          foreach side {max min} {
            set end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $side]
            if {![llength $end]} continue
            lappend rows "$timing delay $name [source_port $clock] $edge $rf $side [ns [expr {[$end data_arrival_time] - $time}]]"
          }
        }
      }
    }
  }
  return [concat $rows [tree_latencies $timing]]
}

set rows [figures derated]
unset_timing_derate
set rows [concat $rows [figures nominal]]
set file [open $::env(DCA_FIGURES) w]
puts $file [join $rows \n]
close $file
