# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds both test controls high. This bypasses the reset synchronizers,
# holds every clock gate open and keeps the SRAMs disabled.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while shifting. scan_mode takes the
# raw reset ports straight to every flop, so a reset that moved during a shift
# would clear the chains, and its removal check against the late flop clocks
# has no meaning there.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk cfg_clk}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# COMPUTE CLOCK PORTS
# Every port has half of the 40 ns shift period outside the block.
set compute [at_mean_arrival clk]
set compute_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tuser[*] map_tvalid map_tdata[*] cand_tready scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {pix_tready map_tready cand_tvalid cand_tdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max 20.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 20.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# CONFIGURATION CLOCK PORTS
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set config_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$config -max 20.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 20.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous while shifting, so the synchronizer first
# stages keep the bound of the functional mode and no hold check.
set crossing_bound 7.142
set request_first_stage [get_pins {u_reg_cdc.u_request_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks cfg_clk] -to $request_first_stage
set acknowledge_first_stage [get_pins {u_reg_cdc.u_ack_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# The held address, write data and read data are qualified by the
# synchronized levels and are bounded the same way in each direction.
set request_data [get_pins {u_reg_cdc.held_we*/CLK u_reg_cdc.held_addr*/CLK u_reg_cdc.held_wdata*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]
set read_data [get_pins {u_reg_cdc.held_rdata*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
