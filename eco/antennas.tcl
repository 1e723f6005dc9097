# Usage: openroad -exit -no_init eco/antennas.tcl, with ECO_ODB the database of
# eco/route.tcl, ECO_OUT the folder to write and ECO_FASTROUTE the flow's
# global routing settings.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
source $::env(ECO_FASTROUTE)
source [file join [file dirname [info script]] routing.tcl]

# ANTENNAS
# Rerouted nets can break the antenna rule again. Jumpers in the global
# route did not clear them (6 nets, then 5, in this ECO's first runs), so
# each violating gate gets a diode. The fill leaves no free site, so the
# diode takes the place of the nearest run of fill cells in the gate's rows
# that is wide enough, and fill_1 cells close what it leaves. The net is
# then routed again.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set stream [open $out/cells.txt w]
close $stream

proc place_diode {net iterm} {
  set units [$::block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] - x y
  set window [expr {30 * $units}]
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $window && abs([$box yMin] - $y) < $window} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set width [$::diode_master getWidth]
  set best ""
  dict for {row cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set start [lindex $cells $first 0]
      set end [lindex $cells $first 1]
      set run [list [lindex $cells $first 2]]
      set next [expr {$first + 1}]
      while {$end - $start < $width && $next < [llength $cells] && [lindex $cells $next 0] == $end} {
        set end [lindex $cells $next 1]
        lappend run [lindex $cells $next 2]
        incr next
      }
      if {$end - $start >= $width} {
        set reach [expr {abs($start - $x) + abs($row - $y)}]
        if {$best eq "" || $reach < [lindex $best 0]} {
          set best [list $reach $start $row $end $run]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco route: no room for a diode at [[$iterm getInst] getName]"
  }
  lassign $best reach start row end run
  set orient [[lindex $run 0] getOrient]
  set stream [open $::out/cells.txt a]
  foreach filler $run {
    puts $stream "removed [$filler getName] fill"
    odb::dbInst_destroy $filler
  }
  set diode [odb::dbInst_create $::block $::diode_master eco_diode_[incr ::diode_count]]
  $diode setOrient $orient
  $diode setLocation $start $row
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts $stream "added [$diode getName] sg13g2_antennanp"
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
  for {set gap [expr {$start + $width}]} {$gap < $end} {incr gap $site} {
    set filler [odb::dbInst_create $::block $fill_master eco_diode_fill_[incr ::diode_count]]
    $filler setOrient $orient
    $filler setLocation $gap $row
    $filler setPlacementStatus PLACED
    puts $stream "added [$filler getName] sg13g2_fill_1"
  }
  close $stream
}

lift_rules
set round 0
while {[check_antennas -report_file $out/antennas_$round.log] > 0} {
  if {[incr round] > 3} {
    error "eco route: antenna violations remain after three rounds of repair"
  }
  # A pin takes a diode when a line under it reads VIOLATED.
  set stream [open $out/antennas_[expr {$round - 1}].log]
  set net ""
  set pin_iterm ""
  set repaired {}
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^  Pin: +(\S+)/(\S+) } $line -> inst_name pin]} {
      set pin_iterm [[$block findInst $inst_name] findITerm $pin]
    } elseif {[string match *(VIOLATED)* $line] && $pin_iterm ni $pins} {
      lappend pins $pin_iterm
      place_diode $net $pin_iterm
      if {$net ni $repaired} {
        lappend repaired $net
      }
    }
  }
  close $stream
  foreach net $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  check_placement
  global_route -congestion_report_file $out/congestion_antenna_$round.rpt
  puts "eco antennas: round $round, [llength $pins] diodes on [llength $repaired] nets, which are routed again"
  route
}
restore_rules
check_routes
write_db $out/4_antennas.odb
