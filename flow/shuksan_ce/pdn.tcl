# supply nets of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's TopMetal1 straps stay off the partitions, whose free TopMetal1
# tracks carry the north partitions' buses. Obstructions over the
# partitions steer the grid and are removed after it (flow/shuksan_ce/pdn_done.tcl).
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_antenna"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The top's TopMetal1 straps continue the partitions' strap columns, so
# that a bus on a free column over a partition finds the column free in the
# strip too. In R11 they stood 10.08 um west of the partitions' straps, and
# bus wires met their ends at the partitions' south edge.
set partition [$block findInst u_ant0]
if {$partition eq "NULL" || [$partition getOrient] ne "R0"} {
  utl::error FLW 829 "u_ant0 is missing or not placed as drawn"
}
set columns {}
foreach mpin [[[$partition getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $columns] == 0} {
  utl::error FLW 830 "the partition has no TopMetal1 supply pin"
}
set first [lindex [lsort -integer $columns] 0]
set core_lx [[$block getCoreArea] xMin]
set centre [ord::dbu_to_microns [expr {[lindex [$partition getOrigin] 0] + $first - $core_lx}]]
set offset [expr {fmod($centre, $::env(STRAP_PITCH_UM))}]

# TopMetal2 straps cross the whole die and are fed at its west and east
# edges. The top's cells reach them through TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH_UM) -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 straps are their supply pins, joined from the
# TopMetal2 straps above.
define_pdn_grid -name partition -macro -cells ce_antenna -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The coefficient SRAMs' upright Metal4 bars are crossed by Metal5 straps,
# which reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
