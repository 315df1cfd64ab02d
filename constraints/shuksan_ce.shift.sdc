# both clocks at the tester's 25 MHz, still asynchronous to each other
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test mode: reset synchronizers bypassed, clock gates follow scan_en
set_case_analysis 1 [get_ports test_mode]
# scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# half of the period to the tester each way; chain 23 and the ring on the
# ring clock, every other data and scan port on the core clock
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
set ring_inputs [get_ports {ring_in_* scan_in[23]}]
set ring_outputs [get_ports {ring_out_* scan_out[23]}]
set core_inputs [get_ports {tone* est_ready scan_in[*]} -filter "name != scan_in\[23\]"]
set core_outputs [get_ports {est_valid est_data[*] est_antenna[*] est_port[*] est_index[*] est_last scan_out[*]} -filter "name != scan_out\[23\]"]
set_input_delay {*}$core -max $half_period $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $half_period $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max $half_period $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $half_period $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# functional crossings between the ring node and the register file
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two-flop synchronizers take any arrival, so the crossings have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# raw resets, straight to the flops through the bypass
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {u_ant*/core_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -to [get_pins {u_ant*/core_rst_n}]
