# Usage: openroad -exit -no_init scripts/clock_power.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl and DCA_ACTIVITY naming
# the activity file of a sign-off run (its activity/activity.tcl). Power of
# the clock network at the typical corner, by tree, by role and by cell.
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock-power: $message"
  exit [expr {$passed ? 0 : 1}]
}

set ::env(DCA_TYPICAL) 1
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 "the design did not load: $message"
}
if {!$::clock_tree_built} {
  verdict 0 "$::env(DCA_ODB) has no clock tree"
}

# GATE ACTIVITY
# Each gate's output toggles as often as the workload enables it. The rate is
# taken from the sign-off run's activity at the gate's GCLK pin, so that the
# trees below a gate are counted at the workload's rate, not the clock's.
namespace eval ::so {}
if {[catch {source $::env(DCA_ACTIVITY)} message]} {
  verdict 0 "no activity from $::env(DCA_ACTIVITY): $message"
}

# TREE
# Every buffer, inverter and gate of the clk and cfg_clk trees, with the
# tree it belongs to (the gate above it, or the clock for an ungated one) and
# its role: a leaf drives a register or a macro, a load cell drives nothing.
set block [ord::get_db_block]
set cells {}
foreach port {clk cfg_clk} {
  set pending [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net tree
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        lappend cells [list $inst $tree gate]
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        lappend cells [list $inst $tree load]
        continue
      }
      set role trunk
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
          set role leaf
        }
      }
      lappend cells [list $inst $tree $role]
      lappend pending [list $out_net $tree]
    }
  }
}

# ACTIVITY OF THE GATED TREES
set clock_density [expr {2.0 / ([get_property [get_clocks clk] period] * 1e-9)}]
set rates [dict create clk 1.0 cfg_clk 1.0]
foreach entry $cells {
  lassign $entry inst tree role
  if {$role ne "gate"} continue
  set key "[string map {\\ {}} [$inst getName]].GCLK"
  if {![info exists ::so::activity($key)]} {
    verdict 0 "the activity file has no rate for $key"
  }
  dict set rates [$inst getName] [expr {[lindex $::so::activity($key) 0] / $clock_density}]
}
foreach entry $cells {
  lassign $entry inst tree role
  if {[dict exists $rates $tree] && $tree ne "clk" && $tree ne "cfg_clk"} {
    set rate [dict get $rates $tree]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] && $role eq "gate"} continue
      if {[$iterm getSigType] in {POWER GROUND}} continue
      sta::set_power_pin_activity [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        [expr {$rate * $clock_density}] 0.5
    }
  }
}

# REPORT
set scene [sta::find_scene typ]
set by_tree [dict create]
set by_cell [dict create]
set total 0.0
set listing [expr {[info exists ::env(DCA_CELL_LIST)] ? [open $::env(DCA_CELL_LIST) w] : ""}]
foreach entry $cells {
  lassign $entry inst tree role
  set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  if {$listing ne ""} {
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $tree $role [format %.4f [expr {$power * 1e3}]]] \t]
  }
  set total [expr {$total + $power}]
  set name [expr {$tree in {clk cfg_clk} ? "$tree ungated" : $tree}]
  dict update by_tree $name row {
    if {![info exists row]} { set row {0 0.0} }
    lassign $row count sum
    set row [list [incr count] [expr {$sum + $power}]]
  }
  set key [list $role [[$inst getMaster] getName]]
  dict update by_cell $key row {
    if {![info exists row]} { set row {0 0.0} }
    lassign $row count sum
    set row [list [incr count] [expr {$sum + $power}]]
  }
}
puts [format "%-58s %6s %6s %9s" tree rate cells mW]
foreach name [lsort [dict keys $by_tree]] {
  lassign [dict get $by_tree $name] count sum
  set rate [expr {[dict exists $rates $name] ? [dict get $rates $name] : 1.0}]
  puts [format "%-58s %6.3f %6d %9.3f" $name $rate $count [expr {$sum * 1e3}]]
}
puts [format "\n%-8s %-16s %6s %9s" role cell cells mW]
foreach key [lsort [dict keys $by_cell]] {
  lassign [dict get $by_cell $key] count sum
  puts [format "%-8s %-16s %6d %9.3f" {*}$key $count [expr {$sum * 1e3}]]
}
puts [format "\nclock network %.3f mW at the typical corner, gated trees at the workload's rates" [expr {$total * 1e3}]]
verdict 1 "[llength $cells] clock cells"
