# The flow's global-route step repairs setup through repair_timing_helper, so
# the helper is wrapped here to remove delay chains after it.
source $::env(DCA_SCRIPTS)/delay_chains.tcl
if {[info procs ::dca_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::dca_stock_repair_timing
  proc ::repair_timing_helper {args} {
    ::dca_stock_repair_timing {*}$args
    ::dca_remove_delay_chains
    estimate_parasitics -global_routing
    ::dca_repair_hold
  }
}
