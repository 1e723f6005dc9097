set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A clock pin is traced back through buffers and clock gates to its port, so
# that gated flops join the chains of their master clock.
proc ::dca_clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$driver findITerm A]
    } else {
      error "scan: clock of [[$iterm getInst] getName] passes $master [$driver getName]"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no port"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set domain_flops [dict create clk {} cfg_clk {}]
foreach flop $flops {
  set port [::dca_clock_port [$flop findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "scan: [$flop getName] is clocked by $port"
  }
  dict lappend domain_flops $port $flop
}

# SYNCHRONIZER STAGES
# A first stage (meta) is kept just ahead of the flop that its Q feeds, so
# that it never ends a chain and its Q reaches one flop only.
set second_stage [dict create]
foreach flop $flops {
  if {![regexp {\.meta(\$|$)} [$flop getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "scan: [$flop getName] feeds [llength $loads] flops"
  }
  dict set second_stage $flop [lindex $loads 0]
}

# Each unit is placed in a chain as a whole: {x y flops}.
proc ::dca_units {flops second_stage} {
  set followers [dict values $second_stage]
  set units {}
  foreach flop $flops {
    if {$flop in $followers} {
      continue
    }
    lassign [$flop getLocation] x y
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
      lappend members [dict get $second_stage $flop]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# ORDER IN A STRIP
# A chain runs down the west half of its strip and back up the east half, so
# both of its ends lie near the scan ports on the north edge. Inside a half it
# zigzags across bands of height sqrt(3A/n) for n flops over an area A, which
# balances the run along each band against the zigzag within it.
proc ::dca_serpentine {units downward} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0) * double($y1 - $y0))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(($downward ? $y1 - $y : $y - $y0) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc ::dca_chain_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach unit [concat [::dca_serpentine [lrange $units 0 $half-1] 1] [::dca_serpentine [lrange $units $half end] 0]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# CHAINS
# The clk flops are cut into seven strips of equal count from west to east.
# Chain 7 holds the cfg_clk flops.
set compute_chains 7
set compute_units [lsort -integer -index 0 [::dca_units [dict get $domain_flops clk] $second_stage]]
set total [llength [dict get $domain_flops clk]]
set chains {}
set strip {}
set count 0
foreach unit $compute_units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count * $compute_chains >= ([llength $chains] + 1) * $total && [llength $chains] < $compute_chains - 1} {
    lappend chains [::dca_chain_order $strip]
    set strip {}
  }
}
lappend chains [::dca_chain_order $strip]
lappend chains [::dca_chain_order [::dca_units [dict get $domain_flops cfg_clk] $second_stage]]

# SCAN PORTS
# Every other port has a buffer from the flow's port buffering, which skipped
# these because the scan inputs had no load and the outputs a tie cell.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
proc ::dca_port_buffer {block master bterm name core} {
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set enable [[$block findBTerm scan_en] getNet]
set chain_file [open $::env(RESULTS_DIR)/3_3_scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $compute_chains ? "clk" : "cfg_clk"}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [::dca_port_buffer $block $buffer_master $scan_in scan_in_buffer_$chain $core]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable
    set previous [[$flop findITerm Q] getNet]
    puts $chain_file "$chain $position $clock [$flop getName]"
    incr position
  }

  # The RTL ties each scan output low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [::dca_port_buffer $block $buffer_master $scan_out scan_out_buffer_$chain $core]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  lassign [[lindex $order 0] getLocation] x0 y0
  lassign [[lindex $order end] getLocation] x1 y1
  puts [format "scan chain %d on %s: %d flops, from %s (%.0f, %.0f) to %s (%.0f, %.0f)" \
    $chain $clock [llength $order] [[lindex $order 0] getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [[lindex $order end] getName] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $chain_file

# SCAN ENABLE TREE
# repair_design skips a net that the SDC holds constant, and the functional
# SDC holds scan_en at 0. Its 5,000 loads are therefore buffered here, with
# the case analysis lifted for this one net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets scan_en] 0 0 0
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT CHECKS
source $::env(DCA_SCRIPTS)/check_place.tcl
