# ORFS sources this hook inside a procedure, so the shared lists are global.
set ::dca_failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every mode's SDC is read again with the query warnings counted. The
# functional SDC is read last, so the session ends in the flow's own mode.
set ::dca_unmatched 0
rename ::sta::sta_warn ::sta::dca_sta_warn
proc ::sta::sta_warn {id msg} {
  if {[string match "*not found*" $msg]} {
    incr ::dca_unmatched
  }
  ::sta::dca_sta_warn $id $msg
}
foreach sdc [list $::env(DCA_SHIFT_SDC) $::env(DCA_FUNC_SDC)] {
  read_sdc $sdc
}
rename ::sta::sta_warn {}
rename ::sta::dca_sta_warn ::sta::sta_warn
if {$::dca_unmatched > 0} {
  lappend ::dca_failures "$::dca_unmatched SDC queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set stream [open $report]
set findings 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+\S+$} $line]} {
    incr findings
  }
}
close $stream
if {$findings > 0} {
  lappend ::dca_failures "check_setup has $findings findings, see $report"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend ::dca_failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend ::dca_failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend ::dca_failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend ::dca_failures "$name overlaps $other"
    }
  }
  lappend macros $name $box
}

# SUPPLIES
# Port buffers are new since the grid was built, so they are connected first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend ::dca_failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# Every Metal4 shape of every SRAM supply pin needs a via from the Metal5
# straps of its own net.
set landings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend landings [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach {name box} $macros {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    set vias [expr {[dict exists $landings $net] ? [dict get $landings $net] : {}}]
    set open_shapes 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      set landed 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$shape xMax] && [$shape xMin] < $x1 && $y0 < [$shape yMax] && [$shape yMin] < $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        incr open_shapes
      }
    }
    if {$open_shapes > 0} {
      lappend ::dca_failures "$name/[[$iterm getMTerm] getName] has $open_shapes Metal4 shapes without a via from the grid"
    }
  }
}

# Cells are not on their rows yet, so the grid itself is checked as a
# floorplan: straps, rails and their vias.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend ::dca_failures "$net grid: $message"
  }
}

if {[llength $::dca_failures] > 0} {
  foreach failure $::dca_failures {
    puts "check_place: $failure"
  }
  error "global placement checks failed"
}
puts "check_place: constraints, macros and supplies are clean"
