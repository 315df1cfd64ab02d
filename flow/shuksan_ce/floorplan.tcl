# Partitions in a 2x2 grid above the south strip: u_ant0 south-west and
# u_ant1 north-west as drawn, u_ant3 south-east and u_ant2 north-east
# mirrored, so that every partition's logic and pins face the central channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row 3.78
set site 0.48

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 806 "instance pattern $pattern matches [llength $found] blocks"
  }
  return [lindex $found 0]
}

set partition [[find_instance u_ant0] getMaster]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set channel_x [expr {$core_ux - $core_lx - 2 * $partition_width}]
set channel_y [expr {0.42 * floor($::env(CHANNEL_UM) / 0.42)}]
set strip [expr {$core_uy - $core_ly - 2 * $partition_height - $channel_y}]
set east_x [expr {$core_lx + $partition_width + $channel_x}]
set north_y [expr {$core_ly + $strip + $partition_height + $channel_y}]

place_macro -macro_name u_ant0 -location [list $core_lx [expr {$core_ly + $strip}]] -orientation R0 -exact
place_macro -macro_name u_ant1 -location [list $core_lx $north_y] -orientation R0 -exact
place_macro -macro_name u_ant2 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_ant3 -location [list $east_x [expr {$core_ly + $strip}]] -orientation MY -exact

# Coefficient tables in the strip's east part: the lower one mirrored with
# its pins up, the upper one as drawn with its pins down, so both face the
# channel between them that holds the interpolator. The upper one keeps a
# gap to u_ant3, whose south-edge pins lie partly above it. At 20 um the gap
# overflowed in global routing (R07).
set table_lower [find_instance $::env(MACRO_TABLE0)]
set table_upper [find_instance $::env(MACRO_TABLE1)]
set table_width [ord::dbu_to_microns [[$table_lower getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table_lower getMaster] getHeight]]
set table_x [expr {$site * floor(($core_ux - $table_width) / $site)}]
set gap 30.0
set upper_y [expr {$core_ly + $row * floor(($strip - $table_height - $gap) / $row)}]
place_macro -macro_name [$table_lower getName] -location [list $table_x $core_ly] -orientation MX -exact
place_macro -macro_name [$table_upper getName] -location [list $table_x $upper_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Metal5 over the partitions, which the top reads from an abstract without
# it (flow/ce_antenna/views.tcl), is blocked here instead, so that the
# global router leaves TopMetal1 above it open.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach name {u_ant0 u_ant1 u_ant2 u_ant3} {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The delay-spread estimator takes the four partitions' taps, which all
# arrive at the central channel's mouth. Its cells are held to a region of
# the strip below that channel, because left free its lanes spread over
# 700 um of the strip and into the channels. Global placement keeps other
# cells out of the region although it is inclusive, so the region is sized
# for the estimator alone (ESTIMATOR_REGION_UM).
set estimator_width $::env(ESTIMATOR_REGION_UM)
set estimator_lx [expr {$site * round(($east_x - $channel_x / 2 - $estimator_width / 2) / $site)}]
set region [odb::dbRegion_create $block estimator]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $estimator_lx] [ord::microns_to_dbu $core_ly] \
  [ord::microns_to_dbu [expr {$estimator_lx + $estimator_width}]] [ord::microns_to_dbu [expr {$core_ly + $strip}]]
set group [odb::dbGroup_create $region estimator]
foreach inst [$block getInsts] {
  if {[string match $::env(ESTIMATOR_PATTERN) [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 808 "no instance matches $::env(ESTIMATOR_PATTERN)"
}

# Pin rows. Each group of names is spread evenly over its span, in order,
# on a whole number of tracks.
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
    lappend ordered {*}[lsort -dictionary $names]
  }
  return $ordered
}

proc spread_pins {names layer edge low high pitch_grid} {
  set pitch [expr {$pitch_grid * floor(($high - $low) / ([llength $names] + 1) / $pitch_grid)}]
  set position [expr {$pitch_grid * ceil($low / $pitch_grid) + $pitch}]
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0.6] -pin_size {0.24 1.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0.6 $position] -pin_size {1.2 0.24} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# South edge, west to east: the symbol header and antennas 0 and 1, the
# core clock and reset at the centre, antennas 2 and 3, then the estimate
# bus, which ends short of the coefficient tables.
set centre [expr {$site * round(($core_lx + $core_ux) / 2 / $site)}]
set west [ordered_ports {tone_start tone_slot[*] tone_symbol[*] tone0_valid tone0_data[*] tone1_valid tone1_data[*]}]
set east [ordered_ports {tone2_valid tone2_data[*] tone3_valid tone3_data[*]
  est_valid est_ready est_last est_antenna[*] est_port[*] est_index[*] est_data[*]}]
spread_pins $west Metal4 south [expr {$core_lx + 20.0}] [expr {$centre - 10.0}] $site
place_pin -pin_name core_clk -layer Metal4 -location [list $centre 0.6] -pin_size {0.24 1.2} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal4 -location [list [expr {$centre + 4 * $site}] 0.6] -pin_size {0.24 1.2} -force_to_die_boundary
spread_pins $east Metal4 south [expr {$centre + 10.0}] [expr {$table_x - 20.0}] $site

# West edge of the strip, south to north: the ring beside the ring node,
# then the test pins. Test pins beside u_ant0 had only the 10 um margin to
# leave by, where global routing overflowed (R07).
set ring [ordered_ports {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
set test [ordered_ports {test_mode scan_en scan_in[*] scan_out[*]}]
set middle [expr {$core_ly + $strip / 2}]
spread_pins $ring Metal3 west [expr {$core_ly + 10.0}] [expr {$middle - 5.0}] 0.42
spread_pins $test Metal3 west [expr {$middle + 5.0}] [expr {$core_ly + $strip - 10.0}] 0.42

set placed [llength [concat $west $east $ring $test]]
if {$placed + 2 != [llength [$block getBTerms]]} {
  utl::error FLW 807 "pin rows hold [expr {$placed + 2}] of [llength [$block getBTerms]] ports"
}
