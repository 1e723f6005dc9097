# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now that clock latencies exist.
set ::clock_tree_built 1
source $::env(DCA_FUNC_SDC)
estimate_parasitics -placement

# SIZING
# The tree is sized before the splits and the balance, which work from its
# arrivals, and the buffers that the splits add are sized with it.
source $::env(DCA_SCRIPTS)/clock_arrival.tcl
source [file join [file dirname [info script]] clock_sizing.tcl]

# The gated trees named here are clocked in at least 15% of the cycles of
# the workload, so they are sized with the ungated tree. The other gated
# trees are clocked in under 5% of the cycles and keep the builder's
# buffers, because sized down they would save nothing and arrive late.
set sized_gates {
  u_front_end.u_line_buffer.u_window_gate.u_cell
  u_front_end.u_correlator.u_sum_gate.u_cell
  u_front_end.u_correlator.u_product_gate.u_cell
  u_back_end.u_recip.u_divider_gate.u_cell
  u_back_end.u_mult.u_tree_gate.u_cell
  u_back_end.u_mult.u_product_gate.u_cell
  u_back_end.u_mult.u_operand_gate.u_cell
}
set leaf_slew 0.10
lassign [::dca_sized_tree $sized_gates] buffers loads
::dca_shrink_loads $loads
global_connect
estimate_parasitics -placement
set early_gates [::dca_early_gates 0.05]
::dca_size_buffers $buffers $leaf_slew $early_gates
source $::env(DCA_SCRIPTS)/clock_split.tcl
::dca_size_buffers [lindex [::dca_sized_tree $sized_gates] 0] $leaf_slew $early_gates

# The SRAMs are hung on the tree last, so that their lead counts from the
# register mean of the balanced tree.
source $::env(DCA_SCRIPTS)/clock_balance.tcl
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
