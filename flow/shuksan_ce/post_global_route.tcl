# A second round repairs what the first round's legalization and
# incremental routes left, on the legalized placement and in the stage's own
# order. In R11 it found 14 slew, 8 capacitance and 12 hold misses.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
