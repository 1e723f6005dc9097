# Usage: openroad -exit -no_init scripts/loop_slack.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl. DCA_EXCEPTIONS_ONLY=1
# skips the slack, for a mode in which the loop is not timed.
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] loop-slack: $message"
  exit [expr {$passed ? 0 : 1}]
}

# EXCEPTION RECORDER
# Every exception is kept with the objects that the SDC passed, so it is
# judged as the SDC evaluated it.
set exceptions {}
proc record_exception {command args} {
  lappend ::exceptions [list $command $args]
  uplevel 1 [linsert $args 0 ::sdc_$command]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} record_exception $command
}

set sdc_name [file tail $::env(DCA_SDC)]
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 "the design did not load: $message"
}

# ENDPOINTS AND FAN-IN
set loop [get_pins -quiet $::dca_loop_endpoints]
if {[llength $loop] != $::dca_loop_bits} {
  verdict 0 "[llength $loop] accumulate loop endpoints found in $::env(DCA_ODB), expected $::dca_loop_bits"
}

proc add_pins {set_name pins} {
  upvar 1 $set_name found
  foreach pin $pins {
    dict set found pins [get_full_name $pin] 1
    set instance [$pin instance]
    dict set found instances [get_full_name $instance] 1
    if {[$pin is_top_level_port]} { dict set found port 1 }
    set library_cell [$instance cell]
    if {$library_cell ne "NULL"} { dict set found cells [$library_cell name] 1 }
    set net [$pin net]
    if {$net ne "NULL"} { dict set found nets [get_full_name $net] 1 }
  }
}

set empty {pins {} instances {} nets {} cells {} clocks {}}
set ends $empty
set cone $empty
set starts $empty
add_pins ends $loop
add_pins cone $loop

# Arcs that are disabled or constant are traced too, so an exception on them
# is not hidden by its own effect.
add_pins cone [get_fanin -to $loop -flat -trace_arcs all]
add_pins starts [get_fanin -to $loop -flat -startpoints_only -trace_arcs all]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $starts pins [get_full_name $pin]]} {
      dict set starts clocks $name 1
      break
    }
  }
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[dict exists $ends pins [get_full_name $pin]]} {
      dict set ends clocks $name 1
      break
    }
  }
  if {[dict exists $starts port]} { dict set starts clocks $name 1 }
}
dict set starts pins [dict merge [dict get $starts pins] [dict get $cone pins]]
dict set starts instances [dict merge [dict get $starts instances] [dict get $cone instances]]

# EXCEPTION COVERAGE
# An object of a kind that is not handled counts as covering, to stay safe.
proc touches {objects set} {
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      set found [list $kind $object]
    } else {
      set found {}
      foreach {kind query} {Clock get_clocks Pin get_pins Port get_ports Instance get_cells Net get_nets} {
        foreach match [$query -quiet $object] { lappend found $kind $match }
      }
    }
    foreach {kind handle} $found {
      switch $kind {
        Clock    { set key clocks }
        Pin      { set key pins }
        Port     { set key pins }
        Instance { set key instances }
        Net      { set key nets }
        LibertyCell {
          if {[dict exists $set cells [$handle name]]} { return 1 }
          continue
        }
        default  { return 1 }
      }
      if {[dict exists $set $key [get_full_name $handle]]} { return 1 }
    }
  }
  return 0
}

proc describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    set names {}
    foreach object $argument {
      if {[regexp {^_[0-9a-f]+_p_\w+$} $object]} {
        lappend names [get_full_name $object]
      } else {
        lappend names $object
      }
    }
    if {[llength $names] > 3} {
      set names [concat [lrange $names 0 2] "... ([llength $names] objects)"]
    }
    lappend words [expr {[llength $names] > 1 ? "{[join $names]}" : [lindex $names 0]}]
  }
  return [join $words]
}

set covering {}
foreach exception $exceptions {
  lassign $exception command arguments
  if {$command eq "set_disable_timing"} {
    set objects [lindex [lsearch -all -inline -not -regexp $arguments {^-}] end]
    if {[touches $objects $cone]} { lappend covering [describe $command $arguments] }
    continue
  }
  set from {}
  set throughs {}
  set to {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp $word {
      {^-(rise_|fall_)?from$}    { lappend from {*}[lindex $arguments [incr index]] }
      {^-(rise_|fall_)?through$} { lappend throughs [lindex $arguments [incr index]] }
      {^-(rise_|fall_)?to$}      { lappend to {*}[lindex $arguments [incr index]] }
      {^-comment$}               { incr index }
    }
  }
  set hit [expr {(![llength $from] || [touches $from $starts]) && (![llength $to] || [touches $to $ends])}]
  foreach through $throughs {
    if {![touches $through $cone]} { set hit 0 }
  }
  if {$hit} { lappend covering [describe $command $arguments] }
}
puts "accumulate loop: [llength $loop] endpoints, [dict size [dict get $cone pins]] pins in their fan-in, [llength $exceptions] exceptions in $sdc_name"
foreach line $covering {
  puts "  covers the loop: $line"
}

# SLACK
set problems {}
if {[llength $covering]} {
  lappend problems "the loop is covered by [llength $covering] exception[expr {[llength $covering] > 1 ? "s" : ""}] in $sdc_name"
}
if {[info exists ::env(DCA_EXCEPTIONS_ONLY)] && $::env(DCA_EXCEPTIONS_ONLY)} {
  if {[llength $problems]} { verdict 0 [join $problems "; "] }
  verdict 1 "no exception in $sdc_name covers the loop (slack not measured in this mode)"
}
set worst ""
set timed {}
foreach path_end [find_timing_paths -path_delay max -corner slow -to $loop -group_path_count [llength $loop] -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set timed [get_full_name [get_property $path_end endpoint]] 1
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {[dict size $timed] < [llength $loop]} {
  lappend problems "[expr {[llength $loop] - [dict size $timed]}] of [llength $loop] endpoints have no setup path at the slow corner"
}
if {$worst eq ""} {
  verdict 0 [join [concat $problems [list "no endpoint is timed"]] "; "]
}
puts [format "accumulate loop: worst setup slack %.3f ns over %d endpoints at the slow corner" $worst [dict size $timed]]
report_checks -path_delay max -corner slow -to $loop -fields {fanout cap slew} -digits 3
if {$worst < 0} {
  lappend problems [format "worst setup slack %.3f ns is negative" $worst]
}
if {[llength $problems]} {
  verdict 0 [join $problems "; "]
}
verdict 1 [format "worst setup slack %.3f ns at the slow corner, no exception in %s covers the loop" $worst $sdc_name]
