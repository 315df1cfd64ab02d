# The die follows from the partitions: two columns of two with channels
# between them, above a strip along the south edge for the top's own logic.
# The strip is STRIP_UM high unless the top's cells need more at the starting
# utilization STRIP_UTILIZATION. Cells are counted after the ABC buffers are
# removed, as the floorplan stage removes them next.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getName] eq "ce_antenna"} {
    set partition_width $width
    set partition_height $height
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set row 3.78
set site 0.48

# Both channels are at most CHANNEL_UM wide. The vertical one is whole
# sites and the horizontal one whole Metal3 tracks of 0.42 um. The
# partition's width is chosen so that the die and the vertical channel span
# whole strap spacings (flow/ce_antenna/size.tcl), which lines up the
# TopMetal1 straps of all four partitions and of the top.
set channel_x [expr {$site * floor($::env(CHANNEL_UM) / $site)}]
set channel_y [expr {0.42 * floor($::env(CHANNEL_UM) / 0.42)}]
set spacing [expr {$::env(STRAP_PITCH_UM) / 2.0}]
set spans [expr {($partition_width + $channel_x) / $spacing}]
if {abs($spans - round($spans)) > 1e-6} {
  utl::error FLW 826 [format "partition %.2f um and channel %.2f um span %.3f strap spacings" \
    $partition_width $channel_x $spans]
}
set core_width [expr {2 * $partition_width + $channel_x}]
set needed [expr {($cell_area / $::env(STRIP_UTILIZATION) + $macro_area) / $core_width}]
# The horizontal channel is no whole number of rows, and the floorplan
# takes the core down to whole rows, which cut R12's first strip to
# 559.86 um. The core is rounded up instead, and the strip takes the rest.
set core_height [expr {$row * ceil((max($::env(STRIP_UM), $needed) + 2 * $partition_height + $channel_y) / $row)}]
set strip [expr {$core_height - 2 * $partition_height - $channel_y}]
if {$needed > $::env(STRIP_UM)} {
  utl::warn FLW 805 [format "top cells need a strip of %.0f um, above the plan's %s um" $needed $::env(STRIP_UM)]
}

set margin_x [expr {$site * ceil($::env(CORE_MARGIN_UM) / $site)}]
set margin_y [expr {$row * ceil($::env(CORE_MARGIN_UM) / $row)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(STRIP_HEIGHT_UM) $strip
utl::info FLW 804 [format "top cells %.0f um2, strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $strip $core_width $core_height $die_width $die_height]
