# repair_timing sometimes strings dozens of rebuffer cells in series within a
# few microns, each driving only the next, and then gives up on the path that
# they slow down. A series of four or more such cells inside a 40 um box is
# pure delay, so it is removed after every setup repair, and hold is repaired
# again on its own. Series that span a long wire are left alone.
proc ::dca_remove_delay_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 2} {
      continue
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      if {$load ne $inst && [string match rebuffer* [$load getName]]} {
        dict set next $name [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }

  set removed {}
  foreach head [dict keys $next] {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    set xs {}
    set ys {}
    foreach name $chain {
      lassign [[$block findInst $name] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $chain] >= 4 && $span <= 40 * [$block getDbUnitsPerMicron]} {
      lappend removed {*}$chain
    }
  }
  puts "delay chains: [llength $removed] rebuffer cells removed"
  # remove_buffers with no argument strips every buffer, the clock tree too.
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
}

proc ::dca_repair_hold {} {
  set margin 0
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  repair_timing -hold -hold_margin $margin -verbose
}
