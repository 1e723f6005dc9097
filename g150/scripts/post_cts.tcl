set ::clock_tree_built 1
source $::env(DCA_FUNC_SDC)
estimate_parasitics -placement
source $::env(DCA_SCRIPTS)/clock_arrival.tcl
set g150_scripts [file dirname [info script]]

# CLOCK GATES
source $g150_scripts/gate_placement.tcl

# SIZING
# The same sizing as the low-power build's, with the gated trees that are
# clocked in at least 15% of the workload's cycles sized with the ungated one.
source [file join $g150_scripts .. .. lp scripts clock_sizing.tcl]
set sized_gates {
  u_front_end.u_line_buffer.u_window_gate.u_cell
  u_front_end.u_correlator.u_sum_gate.u_cell
  u_front_end.u_correlator.u_product_gate.u_cell
  u_back_end.u_recip.u_divider_gate.u_cell
  u_back_end.u_mult.u_tree_gate.u_cell
  u_back_end.u_mult.u_product_gate.u_cell
  u_back_end.u_mult.u_operand_gate.u_cell
}
lassign [::dca_sized_tree $sized_gates] buffers loads
::dca_shrink_loads $loads
global_connect
estimate_parasitics -placement
::dca_size_buffers $buffers 0.10 [::dca_early_gates 0.05]

# SPLITS, BALANCE AND SRAM CLOCKS
# Leaves are held within 0.12 ns of the register mean rather than the base's
# 0.18 ns. At 6.666 ns early capture registers cost the loop, the increments
# and cand_tready about 0.2 ns each at global route in trial 3.
set ::env(DCA_LEAF_WINDOW) 0.12
source $::env(DCA_SCRIPTS)/clock_split.tcl
source $g150_scripts/clock_balance.tcl
source $::env(DCA_SCRIPTS)/sram_clocks.tcl

# The balance moves the register mean, which the port budgets count from.
source $::env(DCA_FUNC_SDC)
source $::env(DCA_SCRIPTS)/sram_drivers.tcl
estimate_parasitics -placement

# REPAIR
repair_timing_helper

source $::env(DCA_SCRIPTS)/delay_chains.tcl
::dca_remove_delay_chains
estimate_parasitics -placement
::dca_repair_hold
detailed_placement
