# CLOCKS
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Function holds both test controls low. This selects the synchronized resets
# and leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PIXEL STREAM
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 2.9 [get_ports {pix_tvalid pix_tdata[*] pix_tuser[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {pix_tvalid pix_tdata[*] pix_tuser[*]}]
set_output_delay {*}$compute -max 2.9 [get_ports pix_tready]
set_output_delay {*}$compute -min 0.0 [get_ports pix_tready]

# CONTACT MAP STREAM
set_input_delay {*}$compute -max 3.6 [get_ports {map_tvalid map_tdata[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {map_tvalid map_tdata[*]}]
set_output_delay {*}$compute -max 3.6 [get_ports map_tready]
set_output_delay {*}$compute -min 0.0 [get_ports map_tready]

# CANDIDATE STREAM
set_input_delay {*}$compute -max 3.2 [get_ports cand_tready]
set_input_delay {*}$compute -min 0.0 [get_ports cand_tready]
set_output_delay {*}$compute -max 3.2 [get_ports {cand_tvalid cand_tdata[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {cand_tvalid cand_tdata[*]}]

# REGISTER PORT
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$config -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Chain 7 holds the cfg_clk flops. The budget is half of each clock's period.
set_input_delay {*}$compute -max 3.333 [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$compute -max 3.333 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$config -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$config -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$config -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$config -min 0.0 [get_ports scan_out[7]]

# RESETS
# Both resets are asserted asynchronously and enter only through reset
# synchronizers. They are bounded to one compute period from the pin, and
# hold is not checked, because the synchronizer absorbs a release near the
# clock edge.
set_input_delay {*}$compute 0.0 [get_ports rst_n]
set_input_delay {*}$config 0.0 [get_ports cfg_rst_n]
set crossing_bound 6.666
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The request level crosses into clk and the acknowledge level into cfg_clk,
# each through a two-flop synchronizer. The first stage may go metastable by
# design, so its hold is not checked, and its setup is replaced by a bound of
# one compute period.
set request_first_stage [get_pins {u_reg_cdc.u_request_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks cfg_clk] -to $request_first_stage
set acknowledge_first_stage [get_pins {u_reg_cdc.u_ack_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# The held address, write data and read data are qualified by those levels and
# are stable for at least two cycles of the receiving clock before they are
# sampled. They are bounded the same way in each direction.
set request_data [get_pins {u_reg_cdc.held_we*/CLK u_reg_cdc.held_addr*/CLK u_reg_cdc.held_wdata*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]
set read_data [get_pins {u_reg_cdc.held_rdata*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
