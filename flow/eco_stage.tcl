# The routed repair as a stage of its own, on the routed database that the
# route stage wrote. The database before it is kept, and the finish stage
# then runs again on the repaired route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# A routed database read back from disk holds wires at port, macro and
# partition pins that the detailed router rejects as non-orthogonal
# (DRT-1010). On R15's top it named 33 nets, and with their wires removed
# 28 others, so each pass of this stage routes every net again.
set ::env(ECO_FINAL_REPAIR) 1
set ::env(ECO_FINAL_FULL_ROUTE) 1
set ::env(ECO_FINAL_PASSES) $::env(ECO_STAGE_PASSES)
set ::env(ECO_CHECK_FIRST) 1

# A block may edit its routed database first (ECO_PRE_TCL, one or more
# scripts). An edit sets ::routed_edits, and the repair then routes every
# net again even where timing and the electrical limits are met.
set ::routed_edits 0
if {[info exists ::env(ECO_PRE_TCL)]} {
  foreach script $::env(ECO_PRE_TCL) {
    source $script
  }
}
if {$::routed_edits} {
  unset ::env(ECO_CHECK_FIRST)
}
source $::env(PROJECT)/flow/eco.tcl

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the repaired route leaves nets unrouted"
}
# A stage that found nothing to repair leaves the routed database as it
# read it. Its extraction dropped the router's minimum-area patches, and
# R23's second stage wrote them away (8,896 Metal2 minimum-area marks at
# sign-off).
if {[info exists ::route_untouched]} {
  utl::info FLW 868 "the routed database is left as it was"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
