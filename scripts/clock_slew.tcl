# Usage: openroad -exit -no_init scripts/clock_slew.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl.
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock-slew: $message"
  exit [expr {$passed ? 0 : 1}]
}

# LIMIT RECORDER
# Every set_max_transition that the SDC runs is kept, so the limits are
# taken as the SDC evaluates them rather than from its text.
set transition_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  lappend ::transition_limits $args
  uplevel 1 [linsert $args 0 ::sdc_set_max_transition]
}

set sdc_name [file tail $::env(DCA_SDC)]
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 "the design did not load: $message"
}

# CLOCK PATH LIMITS
# A limit counts for clock paths when it has -clock_path, or names clocks
# without -data_path.
set clock_limits {}
foreach call $transition_limits {
  set flags [lsearch -all -inline -regexp $call {^-(clock_path|data_path|rise|fall)$}]
  set words [lsearch -all -inline -not -regexp $call {^-(clock_path|data_path|rise|fall)$}]
  lassign $words value objects
  set clocks {}
  foreach object $objects {
    if {[string match *_p_Clock $object]} { lappend clocks [get_name $object] }
  }
  if {!("-clock_path" in $flags || ([llength $clocks] && "-data_path" ni $flags))} continue
  if {![llength $clocks]} {
    foreach clock [all_clocks] { lappend clocks [get_name $clock] }
  }
  set edges {}
  if {"-fall" ni $flags} { lappend edges {\^} }
  if {"-rise" ni $flags} { lappend edges {v} }
  foreach clock $clocks {
    lappend clock_limits [list $clock $value $edges]
  }
}

# Cross-check the text, so a limit under a branch that did not run is seen.
set written 0
set sdc_file [open $::env(DCA_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} { incr written }
}
close $sdc_file
if {![llength $clock_limits]} {
  if {$written} {
    verdict 0 "$sdc_name has clock-path set_max_transition lines ($written), but none was applied"
  }
  verdict 1 "$sdc_name sets no max_transition on clock paths ([llength $transition_limits] set_max_transition calls in all), so nothing is measured"
}
if {!$::clock_tree_built} {
  verdict 0 "$sdc_name limits the clock slew, and $::env(DCA_ODB) has no clock tree to measure"
}

# SLEW AT EVERY CLOCK TREE PIN
sta::worst_slack -max
set problems {}
puts [format "%-8s %-5s %6s %8s %8s %6s  %s" clock corner pins limit worst over "worst pin"]
foreach limit $clock_limits {
  lassign $limit name value edges
  set clock [get_clocks $name]
  set pins {}
  foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
    if {[sta::is_clock $pin]} { lappend pins $pin }
  }
  if {![llength $pins]} {
    lappend problems "$name has no clock tree pins"
    continue
  }
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 4 $pin
      set text [sta::redirect_string_end]
      set slew 0.0
      foreach edge $edges {
        if {[regexp "$edge \[0-9.eE+-]+:(\[0-9.eE+-]+)" $text -> late]} {
          set slew [expr {max($slew, $late)}]
        }
      }
      if {$slew > $value} { incr over }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%-8s %-5s %6d %8.3f %8.3f %6d  %s" $name $corner [llength $pins] $value $worst $over $worst_pin]
    if {$over} {
      lappend problems [format "%s has %d pins over %.3f ns at the %s corner (worst %.3f ns)" $name $over $value $corner $worst]
    }
  }
}
puts "slews in ns, late, at every pin that the clock reaches up to the register clock pins"

if {[llength $problems]} {
  verdict 0 [join $problems "; "]
}
verdict 1 "every clock tree pin is within its $sdc_name limit at both corners"
