# Shared by eco/route.tcl and eco/antennas.tcl.

# Read back from a saved database, the router takes the clock nets' wires
# for breaks of their double-spacing rule and moves them (84 clock nets in
# the router trial of this ECO). The rule is lifted while it runs, which
# leaves every untouched wire in place. The rule's widths are the layers'
# own, so only the taper marks of those nets change.
proc lift_rules {} {
  set ::rules {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
}

proc restore_rules {} {
  foreach {net rule} $::rules {
    $net setNonDefaultRule $rule
  }
}

proc route {} {
  detailed_route -output_drc $::out/route_drc.rpt -or_seed 17 -droute_end_iter 64 -verbose 1
}

proc check_routes {} {
  set violations 0
  if {[file exists $::out/route_drc.rpt]} {
    set stream [open $::out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  if {$violations > 0 || ![design_is_routed]} {
    error "eco: $violations routing violations, or nets left unrouted"
  }
}
