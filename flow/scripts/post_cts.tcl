# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now that clock latencies exist.
set ::clock_tree_built 1
source $::env(DCA_FUNC_SDC)
estimate_parasitics -placement

# The SRAMs are hung on the tree last, so that their lead counts from the
# register mean of the balanced tree.
source $::env(DCA_SCRIPTS)/clock_arrival.tcl
source $::env(DCA_SCRIPTS)/clock_split.tcl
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
