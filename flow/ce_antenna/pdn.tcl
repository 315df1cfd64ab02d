# supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on Metal1 join TopMetal1 straps, which are also the
# partition's supply pins. Metal5 stays free for signals outside the macros.
# The straps lie symmetric about the core's centre line, so that a mirrored
# partition has its straps on the same columns as one placed as drawn.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set spacing [expr {$::env(STRAP_PITCH_UM) / 2.0}]
set offset [expr {0.005 * round(fmod($core_width, $spacing) / 2.0 / 0.005)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH_UM) -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supplies are upright Metal4 bars. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
