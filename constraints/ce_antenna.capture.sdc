# core clock at the tester's 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode: reset synchronizers bypassed, clock gates follow scan_en
set_case_analysis 1 [get_ports test_mode]
# scan capture: flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.35 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# half of the period to the tester each way, on every data and scan port
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
set inputs [get_ports {tone_* sym_* cfg_* rd_request rd_port[*] rd_credit scan_in[*]}]
set outputs [get_ports {stat_* cir_* rd_valid rd_data[*] rd_last scan_out[*]}]
set_input_delay {*}$core -max $half_period $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $half_period $outputs
set_output_delay {*}$core -min 0.0 $outputs

# raw core reset, asynchronous to the clock, straight to the flops through the bypass
set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports core_rst_n]
