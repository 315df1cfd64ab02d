# Shuksan-CE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 19,000 cells of the top's own; ceiling at twice that
cells = 38000

[limits]
# 3% per rail shared between the levels: 1.5% here, 1.5% in each partition
ir_drop_pct = 1.5

[timing]
# bound on every clock crossing and raw reset input
max_delay_ns = 7.0

# functional clocks: core 140 MHz, ring 25 MHz, asynchronous to each other
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# scan shift and capture at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# tones and symbol header from the baseband datapath
[[timing.port]]
name = "tone*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"

# estimate bus and its handshake to the equalizer
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# control ring on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
load_ff = 20

# scan shift and capture: half of the 25 MHz period to the tester each way
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# sustained workload: one DMRS symbol for all antennas and ports every 12,500 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 12500

# last tone of a symbol to its last estimate, no backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 14500

# outline at RTL freeze: four partitions, channels and the south strip,
# die 2,714.40 x 2,037.42 um; the 1.6:1 rectangle keeps this area or less
[[goal]]
figure = "die_area_um2"
max = 5531000
