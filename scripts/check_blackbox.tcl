set logs $::env(DCA_LOGS)
set session [expr {[info exists ::env(DCA_SESSION)] ? $::env(DCA_SESSION) : "driver"}]
set modes {func shift}
set corners {slow fast}
set limits signoff/dubbo_dca.limits.toml
if {[info commands suppress_message] ne ""} { suppress_message STA 1010 }

# The slack of every port at one corner, with the clock of its worst path and
# the Liberty figure behind it, which is the check value at an input and the
# clock-to-output delay at an output.
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] { foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] 1 } }
  set found {}
  foreach {side check} {max setup min hold} {
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {[dict exists $sources $name]} continue
      if {[get_property $port direction] eq "input"} {
        set end [find_timing_paths -from $port -path_delay $side]
        set clock [expr {[llength $end] ? [get_property $end startpoint_clock] : ""}]
      } else {
        set end [find_timing_paths -to $port -path_delay $side]
        set clock [expr {[llength $end] ? [get_property $end endpoint_clock] : ""}]
      }
      if {![llength $end] || $clock in {"" NULL}} continue
      set figure [expr {[get_property $port direction] eq "input" ? [$end margin] : [$end data_arrival_time]}]
      lappend found [list port $name [get_property $port direction] $check [get_name $clock] \
        [format %.6f [get_property $end slack]] [format %.6f [expr {$figure * 1e9}]]]
    }
  }
  return $found
}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows { puts $file $row }
  close $file
}

proc read_rows {path} {
  set file [open $path]
  set rows [split [string trim [read $file]] \n]
  close $file
  return $rows
}

# BLOCK SESSION
# The final database with sign-off parasitics and the working SDC, one corner
# and mode at a time as in sign-off, with the derates of the on-chip
# variation. Every port is listed, and the arrival at each clock's reference
# pin is kept for the model's port delays.
if {$session eq "block"} {
  set corner $::env(DCA_CORNER)
  foreach lib $::env(DCA_[string toupper $corner]_LIBS) { read_liberty $lib }
  read_db $::env(DCA_ODB)
  set parasitics $::env(DCA_[string toupper $corner]_SPEF)
  read_spef $parasitics
  set ::clock_tree_built 1
  source $::env(DCA_SDC)
  read_spef $parasitics
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set rows [port_slacks]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend rows [list pin [get_full_name $port] [get_property $port direction]]
  }
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    lappend rows [list reference [lindex [split $key ,] 0] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  write_rows $::env(DCA_OUT) $rows
  exit 0
}

# MODEL SESSION
# The block's Liberty alone, inside a wrapper that ties every pin to a port.
if {$session eq "model"} {
  read_liberty $::env(DCA_MODEL)
  set cell [lindex [get_lib_cells */dubbo_dca] 0]
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set indices {}
      while {[$members has_next]} { lappend indices [regsub {.*\[(\d+)\]$} [get_name [$members next]] {\1}] }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper $::env(DCA_OUT).v
  set file [open $wrapper w]
  puts $file "module blackbox ([join [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  dubbo_dca block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design blackbox
  read_sdc $::env(DCA_CONSTRAINTS)
  write_rows $::env(DCA_OUT) [port_slacks]
  exit 0
}

# LOCKED BUDGETS
# The tables of the locked limits are kept in file order, because for each key
# the first entry whose name and modes match is the one that binds.
proc read_limits {path} {
  set tables {}
  foreach line [read_rows $path] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> name]} {
      lappend tables [list $name {}]
    } elseif {[regexp {^(\w+)\s*=\s*(.+)$} $line -> key value] && [llength $tables]} {
      set entry [lindex $tables end 1]
      dict set entry $key [string map {\[ "" \] "" , " " \" ""} $value]
      lset tables end 1 $entry
    }
  }
  return $tables
}

proc binding {table name mode keys} {
  foreach entry $::limit_tables {
    lassign $entry kind values
    if {$kind ne $table} continue
    if {![llength [lmap pattern [dict get $values name] { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    if {[dict exists $values modes] && $mode ni [dict get $values modes]} continue
    foreach key $keys { if {[dict exists $values $key]} { return [list $key [dict get $values $key]] } }
  }
  return {}
}

proc budget {port direction clock mode} {
  lassign [binding timing.port $port $mode [list ${direction}_ns ${direction}_pct]] key values
  if {$key eq ""} { return {} }
  if {[string match *_pct $key]} {
    set period [lindex [binding timing.clock $clock $mode period_ns] 1]
    return [lmap value $values { expr {$value * $period / 100.0} }]
  }
  return $values
}

set limit_tables [read_limits $limits]

# This script again, in a process of its own
proc run_session {stem arguments} {
  if {[catch { exec env {*}$arguments [info script] > $stem.log 2>@1 }]} {
    lappend ::failures "[file tail $stem] failed"
    return 0
  }
  return 1
}

# CHECK
# Setup and hold slack of every budgeted port, on the block and on the Liberty
# model of its mode and corner. The block keeps the derates of its on-chip
# variation, and so must the model. Each slack must be within 0.5 ps, or
# within 1% of the Liberty figure behind it.
set failures {}
set rows {}
set compared 0
set untimed 0
set largest 0.0
set directions {}
foreach mode $modes {
  foreach corner $corners {
    set stem $logs/blackbox_${mode}_$corner
    set model $::env(DCA_VIEW)_${mode}_$corner.lib
    if {![file exists $model]} {
      lappend failures "no model $model"
      continue
    }
    if {![run_session $stem.block [list DCA_SESSION=block DCA_CORNER=$corner DCA_SDC=flow/sdc/$mode.sdc DCA_OUT=$stem.block.txt \
        openroad -exit -no_init -threads 4]]} continue
    set block {}
    set pins {}
    set references {}
    foreach row [read_rows $stem.block.txt] {
      switch [lindex $row 0] {
        reference {
          lassign $row - clock pin late early
          dict set references $clock [list $late $early]
        }
        pin {
          lassign $row - port direction
          dict set pins $port $direction
          dict set directions $port $direction
        }
        default {
          lassign $row - port direction check clock slack
          dict set block $port clock $clock
          dict set block $port $check $slack
        }
      }
    }

    # The model's port delays count from the block's reference arrival, the
    # late one for setup and the early one for hold, as the timer takes them
    # from the working SDC at inputs and outputs alike. A port without a path
    # in the block gets its budget on every clock, so that any arc of the
    # model on it shows. Inputs are ideal, because the model's arcs hold the
    # driver's delay already. The clocks are propagated, as at the chip after
    # its tree, because on an ideal clock the timer takes the model's own tree
    # delay out of its checks.
    set lines {}
    foreach clock [lsort [dict keys $references]] {
      lappend lines "create_clock -name $clock -period [lindex [binding timing.clock $clock $mode period_ns] 1] \[get_ports $clock\]"
    }
    lappend lines "set_propagated_clock \[all_clocks\]"
    lassign [lindex [binding timing.clock * $mode uncertainty_ns] 1] hold setup
    lappend lines "set_clock_uncertainty -setup $setup \[all_clocks\]" "set_clock_uncertainty -hold $hold \[all_clocks\]"
    lappend lines "set_load [expr {[lindex [binding timing.port * $mode load_ff] 1] / 1000.0}] \[all_outputs\]"
    set budgeted {}
    dict for {port direction} $pins {
      set clocks [expr {[dict exists $block $port] ? [dict get $block $port clock] : [lsort [dict keys $references]]}]
      foreach clock $clocks {
        set window [budget $port $direction $clock $mode]
        if {![llength $window]} continue
        lassign $window low high
        lassign [dict get $references $clock] late early
        if {$direction eq "input"} {
          lappend lines "set_input_delay -clock $clock -add_delay -max [expr {$high + $late}] \[get_ports {$port}\]"
          lappend lines "set_input_delay -clock $clock -add_delay -min [expr {$low + $early}] \[get_ports {$port}\]"
        } else {
          lappend lines "set_output_delay -clock $clock -add_delay -max [expr {$high - $late}] \[get_ports {$port}\]"
          lappend lines "set_output_delay -clock $clock -add_delay -min [expr {$low - $early}] \[get_ports {$port}\]"
        }
        dict set budgeted $port $high
      }
    }
    write_rows $stem.sdc $lines
    if {![run_session $stem.model [list DCA_SESSION=model DCA_MODEL=$model DCA_CONSTRAINTS=$stem.sdc \
        DCA_OUT=$stem.model.txt sta -no_init -exit]]} continue

    set found {}
    foreach row [read_rows $stem.model.txt] {
      lassign $row - port direction check clock slack figure
      dict set found $port $check [list $slack $figure]
    }

    dict for {port high} $budgeted {
      foreach check {setup hold} {
        set expected [expr {[dict exists $block $port $check] ? [dict get $block $port $check] : "none"}]
        lassign [expr {[dict exists $found $port $check] ? [dict get $found $port $check] : "none 0"}] slack figure
        if {$expected eq "none" || $slack eq "none"} {
          set difference [expr {$expected eq $slack ? "-" : "path"}]
          set bad [expr {$difference eq "path"}]
          if {!$bad} { incr untimed }
        } else {
          set difference [expr {($slack - $expected) * 1000.0}]
          set bad [expr {abs($difference) > max(0.5, 10.0 * abs($figure))}]
          set largest [expr {max($largest, abs($difference))}]
          set difference [format %.3f $difference]
          incr compared
        }
        lappend rows [list $mode $corner $port $check $high $expected $slack $difference [expr {$bad ? "over" : ""}]]
        if {$bad} { lappend failures "$port $check in $mode at $corner differs by $difference ps" }
      }
    }
  }
}

# REPORT
# Every port goes to blackbox_ports.txt. The log holds the worst slack and the
# largest difference of each group, and every port over the tolerance.
set file [open $logs/blackbox_ports.txt w]
puts $file [format "%-5s %-6s %-16s %-5s %7s %11s %11s %9s" mode corner port check budget block liberty "diff ps"]
set groups {}
foreach row $rows {
  puts $file [string trimright [format "%-5s %-6s %-16s %-5s %7s %11s %11s %9s %s" {*}$row]]
  lassign $row mode corner port check - expected slack difference
  set key [list $mode $corner [expr {[dict get $directions $port] eq "input" ? "inputs" : "outputs"}] $check]
  foreach {field value} [list block $expected liberty $slack] {
    if {![string is double -strict $value]} continue
    if {![dict exists $groups $key $field] || $value < [dict get $groups $key $field]} { dict set groups $key $field $value }
  }
  dict set groups $key ports [expr {[dict exists $groups $key ports] ? [dict get $groups $key ports] + 1 : 1}]
  if {[string is double -strict $difference] && (![dict exists $groups $key largest] || abs($difference) > [dict get $groups $key largest])} {
    dict set groups $key largest [expr {abs($difference)}]
  }
}
close $file
puts [format "%-5s %-6s %-7s %-5s %5s %11s %11s %9s" mode corner ports check count block liberty "max ps"]
dict for {key group} $groups {
  set values [lmap field {ports block liberty largest} { expr {[dict exists $group $field] ? [dict get $group $field] : "-"}}]
  if {[string is double -strict [lindex $values end]]} { lset values end [format %.3f [lindex $values end]] }
  puts [format "%-5s %-6s %-7s %-5s %5s %11s %11s %9s" {*}$key {*}$values]
}
foreach row $rows {
  if {[lindex $row end] eq "over"} { puts [string trimright [format "%-5s %-6s %-16s %-5s %7s %11s %11s %9s %s" {*}$row]] }
}
if {!$compared} { lappend failures "no slack compared" }
if {[llength $failures]} {
  set more [expr {[llength $failures] > 5 ? " (and [expr {[llength $failures] - 5}] more)" : ""}]
  puts "FAIL black box: [join [lrange $failures 0 4] {; }]$more"
  exit 1
}
puts "PASS black box: $compared port slacks of the Liberty models ([join $modes {, }] at [join $corners {, }]) within 1% or 0.5 ps\
of the block with its on-chip variation, largest difference [format %.3f $largest] ps, $untimed untimed in both"
