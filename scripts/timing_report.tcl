# Usage: openroad -exit -no_init scripts/timing_report.tcl, with DCA_ODB set
# to a database and DCA_PARASITICS to placement, global_routing or a SPEF.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set model RM_IHPSG13_1P_64x64_c2_bm_bist

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_sram/lib/${model}_slow_1p08V_125C.lib
read_liberty -corner fast $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $pdk/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $pdk/sg13g2_sram/lib/${model}_fast_1p32V_m55C.lib

# DESIGN
read_db $::env(DCA_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(DCA_SDC)
switch $::env(DCA_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(DCA_PARASITICS) }
}

# SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3
}

# ACCUMULATE LOOP
# The f1 registers of every lane (named after the write data that they drive)
# and of the count and frame error bit are the loop's endpoints.
set loop [get_pins -quiet {u_moment_bank.*_lane.write_data*/D u_moment_bank.count_f1*/D u_moment_bank.taint_f1*/D}]
if {[llength $loop] == 0} {
  puts "accumulate loop: no endpoint found"
  exit 1
}
set worst 1e9
foreach pin $loop {
  set slack [get_property $pin slack_max]
  if {$slack < $worst} { set worst $slack }
}
puts "accumulate loop: [llength $loop] endpoints, worst setup slack [format %.3f $worst] ns at the slow corner"
report_checks -path_delay max -corner slow -to $loop -fields {fanout cap slew} -digits 3

# SRAM PINS
# Hold on the macro inputs is reported at both corners (review item R11).
set macro_inputs [get_pins -quiet -of_objects [get_cells *.u_macro] -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $macro_inputs -format end -group_path_count 5 -digits 3
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
