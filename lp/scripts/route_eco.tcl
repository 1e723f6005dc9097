# The base's routed ECO (flow/scripts/route_eco.tcl) with three changes for
# this build, made by wrapping the resizer's commands that it calls.

# BUFFER REMOVAL
# The resizer crashed (signal 11 in its slew estimate for a buffer removal,
# UnbufferMove) in the third round of this build's first routed ECO, after
# two rounds had taken setup from -0.267 to -0.028 ns. From the third setup
# repair on, buffer removal is skipped.
set ::dca_setup_repairs 0
rename repair_timing ::dca_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && [incr ::dca_setup_repairs] >= 3} {
    lappend args -skip_buffer_removal
  }
  ::dca_repair_timing {*}$args
}

# ELECTRICAL MISSES AFTER THE REPAIR
# Three rounds left six pins over the slew limit on one scan-enable fanout
# net (a buf_1 driving 418 fF across the mom0 strip) and the class memory's
# A_DOUT[42] at 72.7 fF against 64 fF, because the long-wire buffer that it
# drives stood 256 um away. After each repair_design, the driver of a net
# with a slew miss becomes a buf_8, and a cell that loads a macro output
# over its limit is moved beside the macro's pin row. The round then routes
# the nets of both again.
rename repair_design ::dca_repair_design
proc repair_design {args} {
  if {[incr ::dca_design_repairs] == 1} {
    ::dca_balance_routed_gates
  }
  ::dca_repair_design {*}$args
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  catch {report_check_types -max_slew -max_capacitance -violators}
  set text [sta::redirect_string_end]
  set check ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set check slew
    } elseif {[string match "max capacitance*" $line]} {
      set check capacitance
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      puts "eco: pin $name of the violation report not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$check eq "slew" && $driver ne "NULL" && [regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_8
      puts "eco: [[$driver getInst] getName] made a buf_8 for the slew at $name"
    } elseif {$check eq "capacitance" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] != 1} continue
      set cell [[lindex $loads 0] getInst]
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] - x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - ($::env(DCA_MACRO_HALO) + 2) * $units - [[$cell getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + ($::env(DCA_MACRO_HALO) + 2) * $units}]
      }
      $cell setLocation $x $y
      puts "eco: [$cell getName] moved beside $name"
    }
  }
}

# GATE BALANCE ON THE EXTRACTION
# The placement estimate at CTS put the correlator's product registers
# within 80 ps of the register mean, but on the first routed build they
# arrived 0.20 ns before it and set the register skew at 0.462 ns. Before the
# first round's repair, each gate whose registers arrive more than
# DCA_BALANCE_WINDOW before the register mean on the extraction gets a delay
# buffer ahead of its clock pin, as clock_balance.tcl does at CTS. The round
# routes the new nets, and its hold repair sees the new arrivals.
set ::dca_design_repairs 0
source $::env(DCA_SCRIPTS)/clock_arrival.tcl
source [file join [file dirname [info script]] clock_sizing.tcl]
proc ::dca_balance_routed_gates {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  foreach name [::dca_early_gates $::env(DCA_BALANCE_WINDOW)] {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name eco_clkbal_[incr count] -net_name eco_clkbal_${count}_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    puts "eco: [get_full_name $buffer] ahead of $name, early on the extraction"
  }
}

source $::env(DCA_SCRIPTS)/route_eco.tcl
