# Usage: openroad -exit -no_init lp/judge.tcl, with DCA_ODB, DCA_SDC
# and DCA_PARASITICS as for scripts/timing_report.tcl, which runs first.
source [file join [file dirname [info script]] ../scripts/timing_report.tcl]

# CANDIDATE FIFO ENTRY GATES
# cand_tready reaches the enables of the entry gates through the write
# decision, the worst setup path of the MIN_COUNT build.
set enables [get_pins -quiet u_back_end.u_cand_out.g_entry*.u_entry_gate.u_cell/GATE]
if {[llength $enables] == 0} {
  puts "judge: no entry gate enable found"
  exit 1
}
report_checks -path_delay max -corner slow -from [get_ports cand_tready] -to $enables -fields {fanout cap slew} -digits 3
