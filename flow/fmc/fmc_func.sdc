# FMC functional mode, times in ps and capacitance in fF

# Clocks
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

create_clock -name mgmt_clk -period 2000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 60 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 5 [get_clocks mgmt_clk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

source /opt/signoff/sdc.tcl

# West: frame tap and verdict
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 610 [get_ports {tap_valid tap_sof tap_eof tap_data* tap_empty* tap_port* tap_error}]
set_input_delay {*}$core -min 0 [get_ports {tap_valid tap_sof tap_eof tap_data* tap_empty* tap_port* tap_error}]
set_output_delay {*}$core -max 610 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid vrd_data*}]

# East: mirror egress
set_input_delay {*}$core -max 470 [get_ports mir_ready]
set_input_delay {*}$core -min 0 [get_ports mir_ready]
set_output_delay {*}$core -max 470 [get_ports {mir_valid mir_sof mir_eof mir_data* mir_empty*}]
set_output_delay {*}$core -min 0 [get_ports {mir_valid mir_sof mir_eof mir_data* mir_empty*}]

# North: time of day
set_input_delay {*}$core -max 420 [get_ports tod_ns*]
set_input_delay {*}$core -min 0 [get_ports tod_ns*]

# North: management ring and drain
set management [at_mean_arrival mgmt_clk]
set_input_delay {*}$management -max 800 [get_ports {ring_in_valid ring_in_first ring_in_last ring_in_data* drn_tready}]
set_input_delay {*}$management -min 0 [get_ports {ring_in_valid ring_in_first ring_in_last ring_in_data* drn_tready}]
set_output_delay {*}$management -max 800 [get_ports {ring_out_valid ring_out_first ring_out_last ring_out_data* drn_tvalid drn_tdata* drn_tkeep* drn_tlast}]
set_output_delay {*}$management -min 0 [get_ports {ring_out_valid ring_out_first ring_out_last ring_out_data* drn_tvalid drn_tdata* drn_tkeep* drn_tlast}]

# South: scan chain ends
# Half the period of the chain's own clock each way, chains 0 to 15 on clk and 16 and 17 on mgmt_clk
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set management_chain_in [get_ports {scan_in[16] scan_in[17]}]
set management_chain_out [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max 471.7 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 471.7 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$management -max 1000 $management_chain_in
set_input_delay {*}$management -min 0 $management_chain_in
set_output_delay {*}$management -max 1000 $management_chain_out
set_output_delay {*}$management -min 0 $management_chain_out

# Clock domain crossings
# The two clocks are asynchronous. They cross only through two-stage synchronizers, on Gray-coded FIFO pointers, and through FIFO words that those pointers qualify.
# Bound the wire and logic delay to one core period to keep the pointer skew within a cycle, and drop hold, which has no meaning between unrelated edges.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
# Both resets are asynchronous at the pins and enter a synchronizer in their own domain, so only the wire delay is bounded and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
