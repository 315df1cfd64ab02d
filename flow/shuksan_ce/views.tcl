# Hand-off views of the routed top: one Liberty per corner, each in a
# session of its own, and an abstract LEF.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(OUT)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(BUILD)/ihp/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
set partition_views $::env(BUILD)/ce_antenna/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
read_liberty $partition_views/ce_antenna_$corner.lib
read_db results/6_final.odb

# The SDC drives every input from sg13g2_buf_2, and write_timing_model would
# count that driver into every arc, the clock port's too. set_drive does not
# undo a driving cell, so the command is left out while the SDC is read.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT)/constraints/shuksan_ce.func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
read_spef results/6_final.spef
set_propagated_clock [all_clocks]

# the integrator's own driver and load replace the SDC's
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
write_timing_model -library_name shuksan_ce_$corner $views/shuksan_ce_$corner.lib

if {$corner ne "slow"} {
  exit
}

# The abstract blocks every layer that the top uses over the whole die, so
# that nothing of the chip's is routed through the gaps of the top's wiring.
# The bloated obstructions stop at the shapes' extent, short of the die's
# north edge, so each is widened to the die.
write_abstract_lef -bloat_occupied_layers $views/shuksan_ce.lef
set channel [open $views/shuksan_ce.lef]
set text [read $channel]
close $channel
set die [ord::get_die_area]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" {*}$die]
if {[regsub -all {(\n    LAYER \S+ ;\n     )RECT [^\n]*} $text "\\1$outline" text] == 0} {
  error "the abstract has no obstruction to widen"
}
set channel [open $views/shuksan_ce.lef w]
puts -nonewline $channel $text
close $channel
