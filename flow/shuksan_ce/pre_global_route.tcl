source [file join [file dirname [info script]] .. pre_global_route.tcl]

# The stage legalizes after each of its repairs, at the displacement that
# the tree stage allows (POST_CTS_PLACEMENT_ARGS).
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args {*}$::env(POST_CTS_PLACEMENT_ARGS)
  }
  detailed_placement_stock {*}$args
}

# long clock nets
source [file join [file dirname [info script]] .. clock_drivers.tcl]
detailed_placement

# The first route leaves two overflowing cells at partition pins, where the
# cell inside the partition's edge has no horizontal track (R07k). The
# stage's later incremental routes have no iterations of their own and stop
# on those cells, so they leave them to the detailed router as the first
# route does.
rename global_route global_route_stock
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
