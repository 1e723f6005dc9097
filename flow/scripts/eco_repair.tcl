source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(DCA_FUNC_SDC)
source $::env(DCA_SCRIPTS)/delay_chains.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS_DIR)

# EXTRACTION
# Extraction runs with the via resistances of the technology LEF, as sign-off
# does, whatever an earlier stage left in the database, and the database
# values are put back afterwards.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
define_process_corner -ext_model_index 0 X

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so each corner reads its own copy of the SPEF.
set cap_scale {slow 1.12 fast 0.88}

proc ::dca_extract {stage} {
  set saved {}
  dict for {name ohms} $::cut_ohms {
    set layer [$::tech findLayer $name]
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  dict for {name ohms} $saved {
    [$::tech findLayer $name] setResistance $ohms
  }
  set raw $::reports/5_4_eco_$stage.spef
  write_spef $raw
  set stream [open $raw]
  set text [read $stream]
  close $stream
  dict for {corner scale} $::cap_scale {
    set spef $::reports/5_4_eco_${stage}_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF\n" "*C_UNIT $scale PF\n"] $text]
    close $stream
    read_spef -corner $corner $spef
    file delete $spef
  }
}

proc ::dca_summary {stage} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, tns %.2f ns, hold %.3f ns, slew %d, capacitance %d" \
    $stage $setup $tns $hold $slew $cap]
  set report $::reports/5_4_eco_$stage.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report
  report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
}

remove_fillers

# LAYOUT BEFORE REPAIR
proc ::dca_layout {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

# ROUNDS
# Each round repairs on the extraction of the layout before it and routes
# every signal net again. A second round runs only where the first left a
# setup, slew or capacitance miss, because a full reroute moves every net.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    remove_fillers
  }

  # Nets that the repair changes are estimated from placement, and every
  # other net keeps its extracted parasitics. Without the estimate the
  # resizer cannot buffer (RSZ-0075).
  estimate_parasitics -placement
  ::dca_extract round_$round
  ::dca_summary round_$round

  lassign [::dca_layout $block] cells_before nets_before

  # REPAIR
  # Rerouting moves the repaired paths by up to 0.1 ns (run final 2), so the
  # ECO repairs setup to a wider margin than the flow does.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(DCA_ECO_SETUP_MARGIN) -verbose
  ::dca_remove_delay_chains
  ::dca_repair_hold

  # Incremental global routing starts only after the repair, because with it
  # running the resizer's buffering stops on GRT-0703.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  detailed_placement
  check_placement

  # WIRES TO REROUTE
  # A net keeps its guide only when its pins and every cell on it are as before.
  lassign [::dca_layout $block] cells_after nets_after
  set rerouted 0
  dict for {name pins} $nets_after {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach {cell pin} $pins {
      if {$touched} {
        break
      }
      if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }

  # The global router only reroutes nets that change while it runs, and the
  # repair came before it started. Each net without a wire is therefore
  # reconnected, and a net that is new since the route (it has no guide) is
  # built again under its own name, since the router does not know it.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] == 0} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      continue
    }
    set name [$net getName]
    set copy [odb::dbNet_create $block eco_copy_$name]
    foreach iterm [$net getITerms] {
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
  }
  puts "eco: [llength [dict keys $nets_after]] nets, $rerouted wires destroyed"

  global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt

  set unguided {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] nets have neither wire nor guide: [lrange $unguided 0 9]"
  }

  # The router misreads its own wires when it reads this database back: nets
  # to SRAM pins and ports stop it (DRT-1010, non-orthogonal wire), and the rest
  # gave over 300,000 shorts and min-area errors in its first pass. Every signal
  # wire is therefore removed, and all nets are routed again from their guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # ROUTING
  set drc_report $reports/5_4_eco_drc.rpt
  set route_args [list -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again, so diodes and routing
  # are repeated until the check is clean.
  set antenna_round 0
  while {[check_antennas -report_file $reports/5_4_eco_antennas_$antenna_round.log] > 0} {
    if {[incr antenna_round] > 3} {
      puts "eco: antenna violations remain after three rounds of repair, see the last report"
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }

  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations, see $drc_report"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets remain"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extraction drops the router's patches, so the database is written first.
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  ::dca_extract routed_$round
  ::dca_summary routed_$round
  if {[sta::worst_slack -max] >= 0 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
}
