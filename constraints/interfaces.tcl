# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their own delays take 10% either way
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# vector stream
set vec_inputs [get_ports {vec_data[*] vec_valid}]
set_input_delay {*}$core_outside -max 612 $vec_inputs
set_input_delay {*}$core_outside -min 0 $vec_inputs
set_output_delay {*}$core_outside -max 612 [get_ports vec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vec_ready]

# command port
set cmd_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_outside -max 423 $cmd_inputs
set_input_delay {*}$core_outside -min 0 $cmd_inputs
set_output_delay {*}$core_outside -max 423 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# result port
set res_outputs [get_ports {res_data[*] res_last res_valid}]
set_input_delay {*}$core_outside -max 376 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 376 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# register ring
# ring_node_id is a static strap, timed here as an ordinary ring input
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains, 0 to 6 on the core clock and 7 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# resets change within 50 ps of the clock edge, so nearly the whole period lies inside. in the test modes
# the bypass makes them ordinary inputs, with combinational paths to the ready and valid outputs.
set_input_delay {*}$core_outside -max 50 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 50 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]

# clock crossings
# clk and clk_ring are asynchronous. every path between them ends on a synchronizer or carries data that
# is held across a toggle handshake, so each is bounded by one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
