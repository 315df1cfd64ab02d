# Routed-database ECO: slew, capacitance, setup and hold are repaired on
# extracted parasitics, and the block is routed again on the updated guides.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CE_SDC)
set_propagated_clock [all_clocks]

# The route stage does not keep the platform's extraction rules in its
# environment.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper

# Every cell is placed and routed again below, so sizing need not keep the
# footprint.
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
repair_timing_helper -setup
repair_timing_helper -hold

# Timing repair removes port buffers, and the scan stitch ends chains on
# flops that drive their port directly. Each output port driven by other
# than a buffer gets one of its own.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  regsub -all {[][]} [$bterm getName] _ tag
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
    -buffer_name port_buffer_$tag -net_name port_net_$tag
}
detailed_placement
global_connect

# Every signal wire is removed and routed again from the updated guides.
# Removing only the nets whose pins changed left wires that the router
# rejects as non-orthogonal (DRT-1010).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# The routed database is written next, without a second extraction, which
# would drop the router's minimum-area patches.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
