# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test controls are held off in functional mode. The flow sets
# CE_FLOW_TEST_FREE to leave them free, so that shift paths get hold repair.
if {![info exists ::env(CE_FLOW_TEST_FREE)]} {
  # functional mode: reset synchronizers in use, no bypass
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: flops capture their functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and variation. The partition's timing views are written
# with CE_VIEW set and no port driver, since the top drives each pin with
# its own cells and a driver here would count into every arc of the view.
if {![info exists ::env(CE_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
# An output of a north partition runs about 700 um over a south partition
# to the strip, which the top extracted at 0.30 pF (R12). Sized for the
# old 0.02 pF, the partition's output buffers were the smallest, and three
# read-data pins missed the slew limit at the top.
set_load 0.35 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every partition port is registered inside, and the top has a register
# beside each pin, so each side of a crossing gets half the period.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]

# tones
set_input_delay {*}$core -max $half_period [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tone_valid tone_data[*]}]

# symbol header, decision and context
set symbol [get_ports {sym_* cfg_*}]
set_input_delay {*}$core -max $half_period $symbol
set_input_delay {*}$core -min 0.0 $symbol

# status to the top's scheduler
set_output_delay {*}$core -max $half_period [get_ports stat_*]
set_output_delay {*}$core -min 0.0 [get_ports stat_*]

# impulse response taps to the delay-spread estimator
set_output_delay {*}$core -max $half_period [get_ports cir_*]
set_output_delay {*}$core -min 0.0 [get_ports cir_*]

# readback stream and its credits
set_input_delay {*}$core -max $half_period [get_ports {rd_request rd_port[*] rd_credit}]
set_input_delay {*}$core -min 0.0 [get_ports {rd_request rd_port[*] rd_credit}]
set_output_delay {*}$core -max $half_period [get_ports {rd_valid rd_data[*] rd_last}]
set_output_delay {*}$core -min 0.0 [get_ports {rd_valid rd_data[*] rd_last}]

# scan chains
set_input_delay {*}$core -max $half_period [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# raw core reset into its synchronizer, asynchronous to the clock
set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer takes any arrival, so the raw reset has no hold check
set_false_path -hold -from [get_ports core_rst_n]
