# The base's routed ECO (flow/scripts/route_eco.tcl) with two changes for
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

rename repair_design ::dca_repair_design
proc repair_design {args} {
  if {[incr ::dca_design_repairs] == 1} {
    ::dca_balance_routed_gates
  }
  ::dca_repair_design {*}$args
}

source $::env(DCA_SCRIPTS)/route_eco.tcl
