# Usage: openroad -exit -no_init scripts/timing_report.tcl, with DCA_ODB set
# to a database and DCA_PARASITICS to placement, global_routing or a SPEF.
source [file join [file dirname [info script]] load_design.tcl]

# SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3
}

# ACCUMULATE LOOP
set loop [get_pins -quiet $::dca_loop_endpoints]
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
