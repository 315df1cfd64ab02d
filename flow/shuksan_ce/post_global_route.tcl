# A second round repairs what the first round's legalization and
# incremental routes left, on the legalized placement and in the stage's own
# order. In R11 it found 14 slew and 8 capacitance misses. Hold waits for
# the routed repair (pre_global_route.tcl).
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
