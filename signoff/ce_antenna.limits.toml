# Shuksan-CE antenna partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 15,000 cells; ceiling at twice that
cells = 30000

[limits]
# 3% per rail shared between the levels: 1.5% here, 1.5% at the top
ir_drop_pct = 1.5

[timing]
# bound on every clock crossing and raw reset input
max_delay_ns = 7.0

# core clock 140 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# three two-port 256x32 macros: two ingest buffers and the transform bank
[[goal]]
figure = "macro_area_um2"
min = 288000

# outline at RTL freeze: the cells and three macros at the 53% starting
# utilization, die 1,332.00 x 680.40 um; a reshaped rectangle keeps the area
[[goal]]
figure = "die_area_um2"
max = 910000
