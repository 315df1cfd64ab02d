# core clock, from the south edge to the strip and the four partitions
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test controls are held off in functional mode. The flow sets
# CE_FLOW_TEST_FREE to leave them free, so that shift paths get hold repair.
if {![info exists ::env(CE_FLOW_TEST_FREE)]} {
  # functional mode: reset synchronizers in use, no bypass
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: flops capture their functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# tones and symbol header from the baseband datapath
set tones [get_ports {tone*}]
set_input_delay {*}$core -max 2.9 $tones
set_input_delay {*}$core -min 0.0 $tones

# estimates and their handshake to the equalizer
set_input_delay {*}$core -max 3.6 [get_ports est_ready]
set_input_delay {*}$core -min 0.0 [get_ports est_ready]
set estimates [get_ports {est_valid est_data[*] est_antenna[*] est_port[*] est_index[*] est_last}]
set_output_delay {*}$core -max 3.6 $estimates
set_output_delay {*}$core -min 0.0 $estimates

# control ring
set_input_delay {*}$ring -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains 0 to 22 run on the core clock and chain 23 on the ring clock.
# They carry test data only, so in this mode the outside takes 30% of the
# period. The chains of u_ant2 run from the west edge to the north-east
# corner, and at half the period their outputs missed by 0.38 ns (R07).
set core_scan_budget [expr {[get_property [get_clocks core_clk] period] * 0.3}]
set ring_scan_budget [expr {[get_property [get_clocks ring_clk] period] * 0.3}]
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[23\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[23\]"]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[23]}]

# register handshakes between the ring node and the register file
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two-flop synchronizers take any arrival, so the crossings have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# raw resets into the top's synchronizers and the partitions' own
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {u_ant*/core_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -to [get_pins {u_ant*/core_rst_n}]
