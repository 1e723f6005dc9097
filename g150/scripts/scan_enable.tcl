# SCAN ENABLE REPAIR
# repair_design skips a net that case analysis holds constant, and the
# functional SDC holds scan_en at 0, so a buf_1 of the scan-enable tree kept
# a 2.65 ns slew after placement in release 1.3. The case analysis is lifted
# around every repair_design, as scan_stitch.tcl does for the placement
# repair of the same net.
if {[info procs ::dca_stock_repair_design] eq ""} {
  rename ::repair_design ::dca_stock_repair_design
  proc ::repair_design {args} {
    unset_case_analysis [get_ports scan_en]
    try {
      ::dca_stock_repair_design {*}$args
    } finally {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}
