# Hand-off views of the routed top: one Liberty per corner, each in a
# session of its own, and an abstract LEF.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(OUT)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(BUILD)/ihp/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
read_liberty $::env(BUILD)/ce_antenna/views/ce_antenna_$corner.lib
read_db results/6_final.odb
read_sdc $::env(PROJECT)/constraints/shuksan_ce.func.sdc
read_spef results/6_final.spef
set_propagated_clock [all_clocks]

# the integrator's own driver and load replace the SDC's
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
write_timing_model -library_name shuksan_ce_$corner $views/shuksan_ce_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/shuksan_ce.lef
}
