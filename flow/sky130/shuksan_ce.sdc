# core clock at the reference's 90 MHz
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# functional mode: reset synchronizers in use, no bypass
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops capture their functional input
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and variation
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# nets by the kit's own wire load model, for want of a placement
set_wire_load_mode top
set_wire_load_model -name Small
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% either way in
# place of the 5% that the cells get.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# No clock tree is built for this netlist, so the clocks are ideal and port
# delays count from the clock edge. The budgets are the specification's, in
# nanoseconds as it states them.

# tones and symbol header from the baseband datapath
set tones [get_ports {tone*}]
set_input_delay -clock core_clk -max 2.9 $tones
set_input_delay -clock core_clk -min 0.0 $tones

# estimates and their handshake to the equalizer
set_input_delay -clock core_clk -max 3.6 [get_ports est_ready]
set_input_delay -clock core_clk -min 0.0 [get_ports est_ready]
set estimates [get_ports {est_valid est_data[*] est_antenna[*] est_port[*] est_index[*] est_last}]
set_output_delay -clock core_clk -max 3.6 $estimates
set_output_delay -clock core_clk -min 0.0 $estimates

# control ring
set_input_delay -clock ring_clk -max 18.0 [get_ports ring_in_*]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in_*]
set_output_delay -clock ring_clk -max 18.0 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out_*]

# Scan chains 0 to 22 run on the core clock and chain 23 on the ring clock,
# with half the period on each side. This netlist is not scan-inserted, so
# the scan outputs are tied low and these ports time no path yet.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2}]
set ring_half [expr {[get_property [get_clocks ring_clk] period] / 2}]
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[23\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[23\]"]
set_input_delay -clock core_clk -max $core_half $core_scan_in
set_input_delay -clock core_clk -min 0.0 $core_scan_in
set_output_delay -clock core_clk -max $core_half $core_scan_out
set_output_delay -clock core_clk -min 0.0 $core_scan_out
set_input_delay -clock ring_clk -max $ring_half [get_ports {scan_in[23]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[23]}]
set_output_delay -clock ring_clk -max $ring_half [get_ports {scan_out[23]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[23]}]

# register handshakes between the ring node and the register file
# The clocks are asynchronous, and no clock groups are declared, so that every
# crossing keeps a bound. Address and data are held while the request is up,
# so the specification's 7.0 ns bound replaces the relation between the clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two-flop synchronizers take any arrival, so the crossings have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Raw resets into the top's synchronizers and the partitions' own. The
# partitions are no black boxes here, so their synchronizers are reached from
# the reset ports, and no exception names a partition pin.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
