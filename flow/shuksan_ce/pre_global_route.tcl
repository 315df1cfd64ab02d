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

# The routers get TopMetal1 tracks 3.84 um apart, centred on the supply
# straps' columns, so that each strap covers one whole track and leaves its
# neighbours legal. On the placement's 3.28 um grid a strap's neighbour
# tracks broke its spacing, which the global router counted as free, and the
# detailed router left shorts of two buses on a strap over u_ant3 (R12).
set block [ord::get_db_block]
set partition [$block findInst u_ant0]
set columns {}
foreach mpin [[[$partition getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set centre [ord::dbu_to_microns [expr {[lindex [$partition getOrigin] 0] + [lindex [lsort -integer $columns] 0]}]]
set track_pitch [expr {$::env(STRAP_PITCH_UM) / 20.0}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks TopMetal1 -x_offset [expr {fmod($centre, $track_pitch)}] -x_pitch $track_pitch -y_offset 1.64 -y_pitch 3.28

# The strip's Metal2 crowds the detailed router, and R12's first detailed
# route spent 35 minutes on Metal2 spacing faults and shorts there, so the
# routers keep a larger share of Metal2 free, and of Metal3 a little more
# (GLOBAL_ROUTE_ADJUSTMENTS). The channels carry the buses along the
# partitions on Metal3 and Metal5, and over the partitions they have only
# Metal5 and TopMetal1. With 0.5 on Metal3, 29 cells in the channels and
# over the partitions still overflowed after 50 iterations, and 0.3 left
# none after 10 (R13).
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
