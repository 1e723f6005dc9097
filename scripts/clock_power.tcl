# Usage: openroad -exit -no_init scripts/clock_power.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl and DCA_ACTIVITY naming
# the activity file of a sign-off run (its activity/activity.tcl). Power of
# the clock network at the typical corner, by tree, by role and by cell, and
# the cells and slews of each level of the clk tree.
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
  set pending [list [list [[$block findBTerm $port] getNet] $port 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net tree depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        lappend cells [list $inst $tree gate $depth]
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]]
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        lappend cells [list $inst $tree load $depth]
        continue
      }
      set role trunk
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
          set role leaf
        }
      }
      lappend cells [list $inst $tree $role $depth]
      lappend pending [list $out_net $tree [expr {$depth + 1}]]
    }
  }
}

# ACTIVITY OF THE GATED TREES
# With DCA_ANNOTATE=1 every pin takes its activity by name, as in sign-off's
# power report. Otherwise the file is another build's, and only the gates'
# rates are carried over. For a build of another netlist, DCA_ANNOTATE=registers
# takes by name only the pins of flops and macros, whose names the netlists
# share, and leaves the logic to the activity propagated from them, and
# DCA_ACTIVITY_SCALE moves the workload to another clock period.
set annotate [expr {[info exists ::env(DCA_ANNOTATE)] ? $::env(DCA_ANNOTATE) : 0}]
set activity_scale [expr {[info exists ::env(DCA_ACTIVITY_SCALE)] ? $::env(DCA_ACTIVITY_SCALE) : 1.0}]
# A flop's name carries the type that synthesis gave it ($_DFF_PN0_,
# $_DFFE_PN0P_), which another netlist may change, so in that mode the type
# is left out of the match.
proc ::register_key {name} {
  regsub {\$_[A-Z0-9_]+\.} $name . name
  return $name
}
if {$annotate eq "registers"} {
  foreach name [array names ::so::activity] {
    set ::so::register_activity([::register_key $name]) $::so::activity($name)
  }
}
if {$annotate ne "0"} {
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {$annotate eq "registers"} {
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL" || ![regexp {^(sg13g2_(s?df|dl)|RM_)} [get_name $cell]]} continue
      set key [::register_key $name]
      if {![info exists ::so::register_activity($key)]} continue
      lassign $::so::register_activity($key) density duty
    } elseif {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
    } else {
      continue
    }
    sta::set_power_pin_activity $pin [expr {$density * $activity_scale}] $duty
    incr annotated
  }
  puts "activity: $annotated pins annotated by name, rates scaled by $activity_scale"
}
set clock_density [expr {2.0 / ([get_property [get_clocks clk] period] * 1e-9)}]
set rates [dict create clk 1.0 cfg_clk 1.0]
foreach entry $cells {
  lassign $entry inst tree role depth
  if {$role ne "gate"} continue
  set key "[string map {\\ {}} [$inst getName]].GCLK"
  if {![info exists ::so::activity($key)]} {
    if {$annotate eq "0"} {
      verdict 0 "the activity file has no rate for $key"
    }
    puts "activity: no rate for $key, so its tree takes the activity propagated from its enable"
    continue
  }
  dict set rates [$inst getName] [expr {[lindex $::so::activity($key) 0] / $clock_density}]
}
foreach entry $cells {
  lassign $entry inst tree role
  if {$annotate eq "0" && [dict exists $rates $tree] && $tree ne "clk" && $tree ne "cfg_clk"} {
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
  set key [lindex $name 0]
  set rate [expr {[dict exists $rates $key] ? [format %.3f [dict get $rates $key]] : "-"}]
  puts [format "%-58s %6s %6d %9.3f" $name $rate $count [expr {$sum * 1e3}]]
}
puts [format "\n%-8s %-16s %6s %9s" role cell cells mW]
foreach key [lsort [dict keys $by_cell]] {
  lassign [dict get $by_cell $key] count sum
  puts [format "%-8s %-16s %6d %9.3f" {*}$key $count [expr {$sum * 1e3}]]
}
# LEVELS
# Each level of the clk tree with its cells by master and the worst slew at
# the loads of its outputs, at the slow and typical corners.
set levels [dict create]
foreach entry $cells {
  lassign $entry inst tree role depth
  if {$tree eq "cfg_clk" || $role eq "load"} continue
  set master [[$inst getMaster] getName]
  dict update levels $depth level {
    if {![info exists level]} { set level [dict create slow 0.0 typ 0.0 masters {}] }
    dict set level masters $master [expr {[dict exists $level masters $master] ? [dict get $level masters $master] + 1 : 1}]
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      foreach corner {slow typ} {
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 4 $pin
        set text [sta::redirect_string_end]
        foreach edge {{\^} v} {
          if {[regexp "$edge \[0-9.eE+-]+:(\[0-9.eE+-]+)" $text -> late]} {
            dict set level $corner [expr {max([dict get $level $corner], $late)}]
          }
        }
      }
    }
  }
}
puts [format "\n%-6s %-52s %10s %10s" level cells "slew slow" "slew typ"]
foreach depth [lsort -integer [dict keys $levels]] {
  set level [dict get $levels $depth]
  set names [lmap {master count} [dict get $level masters] { string cat "$count " [string map {sg13g2_ {}} $master] }]
  puts [format "%-6d %-52s %10.3f %10.3f" $depth [join [lsort $names] ", "] [dict get $level slow] [dict get $level typ]]
}

# GROUPS
# Every instance of the block at the same corner and activity, split into
# the clock network above, macros, sequential cells and the rest.
set clock_cells [dict create]
foreach entry $cells {
  dict set clock_cells [[lindex $entry 0] getName] 1
}
set groups [dict create "clock network" 0.0 macros 0.0 sequential 0.0 combinational 0.0]
foreach inst [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  set cell [$inst liberty_cell]
  if {[dict exists $clock_cells [get_full_name $inst]]} {
    set group "clock network"
  } elseif {$cell eq "NULL"} {
    continue
  } elseif {[string match RM_* [get_name $cell]]} {
    set group macros
  } elseif {[regexp {^sg13g2_(s?df|dl)} [get_name $cell]]} {
    set group sequential
  } else {
    set group combinational
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
}
puts [format "\n%-16s %9s" group mW]
dict for {group power} $groups {
  puts [format "%-16s %9.3f" $group [expr {$power * 1e3}]]
}
puts [format "%-16s %9.3f" total [expr {[tcl::mathop::+ {*}[dict values $groups]] * 1e3}]]

puts [format "\nclock network %.3f mW at the typical corner, gated trees at the workload's rates" [expr {$total * 1e3}]]
verdict 1 "[llength $cells] clock cells"
