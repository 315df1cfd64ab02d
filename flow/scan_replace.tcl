# Scan flops go in before the power grid, because scan_replace stops once
# the grid is built. The chains are stitched after global placement.
scan_replace
