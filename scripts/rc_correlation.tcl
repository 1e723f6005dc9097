# Usage: openroad -exit -no_init scripts/rc_correlation.tcl, with DCA_ODB set
# to a global-routed database, DCA_SDC to its SDC, DCA_SPEF to the typical
# extraction of the same netlist after detailed routing (capacitance unscaled)
# and DCA_RC_BEFORE to the parasitics file to compare with the project's.
# Prints the 20 worst setup endpoints and the 20 most loaded nets of the
# extraction, each with the global-route estimate from both files.
set ::env(DCA_PARASITICS) global_routing
set ::env(DCA_RC) $::env(DCA_RC_BEFORE)
source [file join [file dirname [info script]] load_design.tcl]

set project_rc [file join [file dirname [info script]] ../flow/scripts/parasitics.tcl]
set scale {slow 1.12 fast 0.88}
set scratch [file join [pwd] rc_correlation]
file mkdir $scratch

proc endpoint_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return ""
  }
  return $slack
}

proc net_cap {name} {
  set net [get_nets $name]
  return [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
}

# EXTRACTION
set stream [open $::env(DCA_SPEF)]
set text [read $stream]
close $stream
dict for {corner factor} $scale {
  set copy $scratch/$corner.spef
  set out [open $copy w]
  puts -nonewline $out [string map [list "*C_UNIT 1 PF\n" "*C_UNIT $factor PF\n"] $text]
  close $out
  read_spef -corner $corner $copy
  file delete $copy
}
unset text

set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
set worst [lrange [lsort -real -index 1 $worst] 0 19]

set loaded {}
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} continue
  lappend loaded [list [get_full_name $net] [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]]
}
set loaded [lrange [lsort -real -decreasing -index 1 $loaded] 0 19]
set extracted_wns [sta::worst_slack -max]

# ESTIMATES
set results {}
foreach {label file} [list before $::env(DCA_RC_BEFORE) after $project_rc] {
  source $file
  estimate_parasitics -global_routing
  dict set results $label wns [sta::worst_slack -max]
  foreach entry $worst {
    dict set results $label slack [lindex $entry 0] [endpoint_slack [get_pins [lindex $entry 0]]]
  }
  foreach entry $loaded {
    dict set results $label cap [lindex $entry 0] [net_cap [lindex $entry 0]]
  }
}

# REPORT
puts [format "worst setup slack (ns): estimate before %.3f, estimate after %.3f, extraction %.3f" \
  [dict get $results before wns] [dict get $results after wns] $extracted_wns]
puts ""
puts [format "%-60s %9s %9s %9s" "endpoint (slow corner setup slack, ns)" before after extracted]
foreach entry $worst {
  lassign $entry name slack
  puts [format "%-60s %9s %9s %9.3f" $name \
    [format %.3f [dict get $results before slack $name]] [format %.3f [dict get $results after slack $name]] $slack]
}
puts ""
puts [format "%-60s %9s %9s %9s" "net (slow corner wire capacitance, fF)" before after extracted]
foreach entry $loaded {
  lassign $entry name cap
  puts [format "%-60s %9.1f %9.1f %9.1f" $name \
    [dict get $results before cap $name] [dict get $results after cap $name] $cap]
}
