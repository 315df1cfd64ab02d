# Partition views for the top: one Liberty per corner, each written in a
# session of its own so that no corner borrows another's clock-to-output,
# and an abstract LEF. They come from the routed partition, or from the
# placed one (VIEW_SOURCE=place) where the top is placed ahead of it.
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(BUILD)/ce_antenna/views
if {[info exists ::env(VIEW_DIRECTORY)]} {
  set views $::env(VIEW_DIRECTORY)
}
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(BUILD)/ihp/sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_db results/[dict get {place 3_place final 6_final} $source].odb
set ::env(CE_VIEW) 1
read_sdc $::env(PROJECT)/constraints/ce_antenna.func.sdc
if {$source eq "final"} {
  read_spef results/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# The model would count the port load into every arc, and the top adds its
# own, so it is taken out here. A routed partition's clock tree stays in
# the model as its insertion delay, which the top's tree allows for.
set_load 0 [all_outputs]
write_timing_model -library_name ce_antenna_$corner $views/ce_antenna_$corner.lib

# The placed partition has no clock tree yet, so the model would give its
# bare clock net as the tree (3 to 12 ns). The arcs are dropped, and the top
# sees the partition's clock as ideal.
if {$source eq "place"} {
  set channel [open $views/ce_antenna_$corner.lib]
  set text [read $channel]
  close $channel
  set tree {\n      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : (?:min|max)_clock_tree_path;(?:[^{}]|\{[^{}]*\})*\}}
  if {[regsub -all $tree $text "" text] != 2} {
    error "expected one minimum and one maximum clock tree arc in the $corner model"
  }
  set channel [open $views/ce_antenna_$corner.lib w]
  puts -nonewline $channel $text
  close $channel
}

if {$corner ne "slow"} {
  exit
}

# The abstract blocks Metal1 to Metal5 over the core, where the partition
# routes its signals, and on TopMetal1 only its own supply straps, so the
# top can run buses between them.
write_abstract_lef -bloat_occupied_layers $views/ce_antenna.bloated.lef
set channel [open $views/ce_antenna.bloated.lef]
set text [read $channel]
close $channel
set straps {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
if {![regsub {(\n    LAYER TopMetal1 ;\n)     RECT [^\n]*\n} $text "\\1[join $straps \n]\n" text]} {
  error "the abstract has no TopMetal1 obstruction to replace"
}
regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
set channel [open $views/ce_antenna.lef w]
puts -nonewline $channel $text
close $channel
file delete $views/ce_antenna.bloated.lef

# The top's own flow reads a copy without the Metal5 obstruction and blocks
# Metal5 over each partition with obstructions of its own
# (flow/shuksan_ce/floorplan.tcl). The global router takes a block's Metal5
# obstruction to close TopMetal1 above it as well, which left the north
# partitions' buses no way across the south partitions.
if {[regsub {\n    LAYER Metal5 ;\n(     RECT [^\n]*\n)+} $text "\n" text] != 1} {
  error "the abstract has no single Metal5 obstruction to move"
}
set channel [open $views/ce_antenna.routing.lef w]
puts -nonewline $channel $text
close $channel
