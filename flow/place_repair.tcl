# Setup repair right after placement, so that placed timing shows the RTL's
# own long paths rather than unsized fanout trees. Hold waits for the tree.
# Rebuffering is left out: here it strung two dozen buffers into critical
# paths, which legalization then made slower, for no gain before it.
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
detailed_placement

# a second round for what legalization moved
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
detailed_placement

# Buffers from port buffering and repair come without supplies: join them
# to the grid's nets by the rules that the power grid stored.
global_connect
