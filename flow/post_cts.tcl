# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again
# before timing repair. The flow drops SDC_FILE by this stage, hence
# CE_SDC.
set ::clock_tree_built 1
read_sdc $::env(CE_SDC)

# A block may let legalization move cells further than the default (see
# POST_CTS_PLACEMENT_ARGS in its configuration).
set placement_args {}
if {[info exists ::env(POST_CTS_PLACEMENT_ARGS)]} {
  set placement_args $::env(POST_CTS_PLACEMENT_ARGS)
}

source [file join [file dirname [info script]] early_macro_clocks.tcl]
detailed_placement {*}$placement_args
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_sinks.tcl]
detailed_placement {*}$placement_args
estimate_parasitics -placement

source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -hold
detailed_placement {*}$placement_args
check_placement -verbose

# buffers from repair join the grid's nets
global_connect
