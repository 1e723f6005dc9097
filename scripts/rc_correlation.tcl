# Usage: openroad -exit -no_init scripts/rc_correlation.tcl, in two sessions
# that share DCA_TABLE (a file) and DCA_SDC.
#  1. DCA_ODB is the routed database and DCA_SPEF its typical extraction
#     (capacitance unscaled). The 20 worst setup endpoints and the 20 most
#     loaded nets of the extraction are written to DCA_TABLE.
#  2. DCA_ODB is the global-routed database of the same run and DCA_SPEF is
#     unset. Each entry is estimated from global routing with the parasitics
#     file in DCA_RC_BEFORE and with the project's, and the table is printed.
set project_rc [file join [file dirname [info script]] ../flow/scripts/parasitics.tcl]

proc endpoint_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return ""
  }
  return [format %.3f $slack]
}

proc net_cap {net} {
  return [format %.1f [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]]
}

if {[info exists ::env(DCA_SPEF)]} {
  # EXTRACTION
  set scratch [file join [pwd] rc_correlation]
  file mkdir $scratch
  set stream [open $::env(DCA_SPEF)]
  set text [read $stream]
  close $stream
  # The design is loaded without parasitics, then each corner reads its own
  # scaled copy, as sign-off does.
  set ::env(DCA_PARASITICS) placement
  source [file join [file dirname [info script]] load_design.tcl]
  dict for {corner factor} {slow 1.12 fast 0.88} {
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
    lappend worst [list [get_full_name [$path_end pin]] [format %.3f [sta::time_sta_ui [$path_end slack]]]]
  }
  set worst [lrange [lsort -real -index 1 $worst] 0 19]
  set loaded {}
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    lappend loaded [list [get_full_name $net] [net_cap $net]]
  }
  set loaded [lrange [lsort -real -decreasing -index 1 $loaded] 0 19]

  set out [open $::env(DCA_TABLE) w]
  puts $out [list wns [format %.3f [sta::worst_slack -max]]]
  foreach entry $worst { puts $out [list endpoint {*}$entry] }
  foreach entry $loaded { puts $out [list net {*}$entry] }
  close $out
  puts "rc-correlation: [llength $worst] endpoints and [llength $loaded] nets written to $::env(DCA_TABLE)"
  exit 0
}

# ESTIMATES
set ::env(DCA_PARASITICS) global_routing
set ::env(DCA_RC) $::env(DCA_RC_BEFORE)
source [file join [file dirname [info script]] load_design.tcl]

set stream [open $::env(DCA_TABLE)]
set rows [split [string trim [read $stream]] \n]
close $stream

set results {}
foreach {label file} [list before $::env(DCA_RC_BEFORE) after $project_rc] {
  source $file
  estimate_parasitics -global_routing
  dict set results $label wns [format %.3f [sta::worst_slack -max]]
  foreach row $rows {
    lassign $row kind name
    switch $kind {
      endpoint {
        set pin [get_pins -quiet $name]
        dict set results $label $name [expr {[llength $pin] ? [endpoint_slack $pin] : "gone"}]
      }
      net {
        set net [get_nets -quiet $name]
        dict set results $label $name [expr {[llength $net] ? [net_cap $net] : "gone"}]
      }
    }
  }
}

# REPORT
foreach row $rows {
  lassign $row kind name value
  switch $kind {
    wns {
      puts [format "worst setup slack (ns): estimate before %s, estimate after %s, extraction %s" \
        [dict get $results before wns] [dict get $results after wns] $name]
      puts ""
      puts [format "%-60s %9s %9s %9s" "endpoint (slow corner setup slack, ns)" before after extracted]
    }
    endpoint {
      puts [format "%-60s %9s %9s %9s" $name [dict get $results before $name] [dict get $results after $name] $value]
    }
    net {
      if {![info exists net_header]} {
        set net_header 1
        puts ""
        puts [format "%-60s %9s %9s %9s" "net (slow corner wire capacitance, fF)" before after extracted]
      }
      puts [format "%-60s %9s %9s %9s" $name [dict get $results before $name] [dict get $results after $name] $value]
    }
  }
}
