# The partition core holds the synthesized cells and the three macros at
# the starting utilization, in a rectangle PARTITION_ASPECT times as wide
# as it is high.
# Cells are counted after the ABC buffers are removed, as the floorplan
# stage removes them next.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]

# rows are 3.78 um high and sites 0.48 wide
set row 3.78
set site 0.48
set margin_x [expr {$site * ceil($::env(CORE_MARGIN_UM) / $site)}]
set margin_y [expr {$row * ceil($::env(CORE_MARGIN_UM) / $row)}]

# The die and the top's vertical channel span a whole number of strap
# spacings, so that the TopMetal1 straps of a mirrored partition fall on
# the same columns as those of the others and of the top.
set spacing [expr {$::env(STRAP_PITCH_UM) / 2.0}]
set channel_x [expr {$site * floor($::env(CHANNEL_UM) / $site)}]
set width [expr {sqrt($core_area * $::env(PARTITION_ASPECT)) + 2 * $margin_x}]
set spans [expr {round(($width + $channel_x) / $spacing)}]
set die_width [expr {$site * round(($spans * $spacing - $channel_x) / $site)}]
set core_width [expr {$site * round(($die_width - 2 * $margin_x) / $site)}]
set core_height [expr {$row * round($core_area / $core_width / $row)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 801 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
