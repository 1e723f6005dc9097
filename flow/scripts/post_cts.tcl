# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now that clock latencies exist.
set ::clock_tree_built 1
source $::env(DCA_FUNC_SDC)
estimate_parasitics -placement

source $::env(DCA_SCRIPTS)/sram_clocks.tcl
source $::env(DCA_SCRIPTS)/clock_split.tcl
estimate_parasitics -placement

# REPAIR
repair_timing_helper

source $::env(DCA_SCRIPTS)/delay_chains.tcl
::dca_remove_delay_chains
estimate_parasitics -placement
::dca_repair_hold
detailed_placement
