source [file join [file dirname [info script]] .. pre_global_route.tcl]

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
