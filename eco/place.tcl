# Usage: openroad -exit -no_init eco/place.tcl, with DCA_ODB the database of
# eco/netlist.tcl, DCA_SDC the functional SDC, DCA_PARASITICS=placement and
# ECO_OUT the folder of that stage.
source [file join [file dirname [info script]] ../scripts/load_design.tcl]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set units [$block getDbUnitsPerMicron]

set new_names [dict create]
set stream [open $out/cells.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [regexp -all -inline {\S+} $line] kind name
  if {$kind eq "added"} {
    dict set new_names $name 1
  }
}
close $stream
set stream [open $out/touched_nets.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream

proc new_cells {} {
  return [lmap name [dict keys $::new_names] { $::block findInst $name }]
}

# Every start cell is locked, so only the new cells move.
proc legalize {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_names [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# FILL
# The fill is taken out so that the new cells find free sites, and is put
# back afterwards, under its own name, wherever no new cell stands.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# LEGALIZATION
set starts [dict create]
foreach inst [new_cells] {
  dict set starts [$inst getName] [$inst getLocation]
}
legalize
set worst 0
set total 0
foreach inst [new_cells] {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set total [expr {$total + $move}]
  set worst [expr {max($worst, $move)}]
}
puts [format "eco place: %d new cells legalized, mean move %.1f um, largest %.1f um" \
  [dict size $new_names] [expr {double($total) / [dict size $new_names] / $units}] [expr {double($worst) / $units}]]

# REPAIR
# Only the touched nets may change, with the cells on them. Every other net
# is held, so the repair cannot reach the signed-off paths.
estimate_parasitics -placement
proc hold_start {hold} {
  set free [dict create]
  foreach name $::touched {
    dict set free $name 1
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      $net setDoNotTouch [expr {$hold && ![dict exists $free [$net getName]]}]
    }
  }
}
hold_start 1
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set stream [open $out/cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_names [$inst getName] 1
    puts $stream "added [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
close $stream
legalize
hold_start 0
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REFILL
# A removed filler comes back under its own name where no new cell covers
# it. The sites of a covered filler that stay free get new fill cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [new_cells] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
set fill_count 0
proc add_fill {master x y orient {name ""}} {
  if {$name eq ""} {
    set name eco_fill_[incr ::fill_count]
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach filler $fillers {
  lassign $filler name master x y orient
  set x_end [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
        lappend spans $span
      }
    }
  }
  if {![llength $spans]} {
    add_fill $master $x $y $orient $name
    incr restored
    continue
  }
  lappend dropped $name
  for {set site $x} {$site < $x_end} {incr site $site_width} {
    set free 1
    foreach span $spans {
      if {$site < [lindex $span 1] && $site + $site_width > [lindex $span 0]} {
        set free 0
      }
    }
    if {$free} {
      add_fill sg13g2_fill_1 $site $y $orient
    }
  }
}
global_connect
check_placement
puts "eco place: $restored fill cells kept, [llength $dropped] removed under new cells, $fill_count new fill cells"
set stream [open $out/cells.txt a]
foreach name $dropped {
  puts $stream "removed $name fill"
}
for {set index 1} {$index <= $fill_count} {incr index} {
  puts $stream "added eco_fill_$index sg13g2_fill_1"
}
close $stream
set stream [open $out/touched_nets.txt w]
puts $stream [join [lsort -unique $touched] "\n"]
close $stream

# NEW PATHS
set cells [lmap name [dict keys $new_names] { sta::find_instance $name }]
report_checks -path_delay max -through $cells -format end -group_path_count 8 -corner slow
report_checks -path_delay min -through $cells -format end -group_path_count 8 -corner fast
report_checks -path_delay max -through $cells -corner slow -digits 3
write_db $out/2_placed.odb
