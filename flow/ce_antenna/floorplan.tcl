# macro column along the partition's outer (west) edge: I0 at the top with
# its pins down, W below it with its pins up, both facing channel A, and I1
# at the bottom with its pins up, facing channel B
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row 3.78
set site 0.48

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 802 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set bank_i0 [find_macro $::env(MACRO_I0)]
set bank_w [find_macro $::env(MACRO_W)]
set bank_i1 [find_macro $::env(MACRO_I1)]
set macro_width [ord::dbu_to_microns [[$bank_i0 getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$bank_i0 getMaster] getHeight]]

# Channel A takes two pin rows (I0 and W) and channel B one (I1), so A
# gets three fifths of the height that the column leaves free.
set free [expr {$core_uy - $core_ly - 3 * $macro_height}]
set channel_b [expr {$row * floor(0.4 * $free / $row)}]
set i0_y [expr {$core_ly + $row * floor(($core_uy - $core_ly - $macro_height) / $row)}]
set w_y [expr {$core_ly + $macro_height + $channel_b}]
set w_y [expr {$core_ly + $row * ceil(($w_y - $core_ly) / $row)}]

place_macro -macro_name [$bank_i0 getName] -location [list $core_lx $i0_y] -orientation R0 -exact
place_macro -macro_name [$bank_w getName] -location [list $core_lx $w_y] -orientation MX -exact
place_macro -macro_name [$bank_i1 getName] -location [list $core_lx $core_ly] -orientation MX -exact

foreach inst [list $bank_i0 $bank_w $bank_i1] {
  $inst setPlacementStatus LOCKED
}

# Pins sit on the south edge beside the column, in interface order from
# the column eastwards, on Metal4 at a whole number of tracks apart.
set groups {
  {tone_valid tone_data[*]}
  {sym_start sym_accept sym_commit sym_discard sym_gold_x1[*] sym_gold_x2[*]}
  {cfg_port_enable[*] cfg_window_pre[*] cfg_window_post[*]}
  {core_rst_n core_clk test_mode scan_en scan_in[*] scan_out[*]}
  {rd_request rd_port[*] rd_credit rd_valid rd_last rd_data[*]}
  {cir_valid cir_comb cir_last cir_index[*] cir_data[*]}
  {stat_ingest_ready stat_ingest_done stat_port_ready[*]}
}
set ordered {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
    lappend ordered {*}[lsort -dictionary $names]
  }
  lappend ordered ""
}
set placed [lsearch -all -inline -not -exact $ordered ""]
if {[llength [lsort -unique $placed]] != [llength [$block getBTerms]] || [llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 803 "pin groups cover [llength $placed] names for [llength [$block getBTerms]] ports"
}

set pins_lx [expr {$core_lx + $macro_width + $::env(MACRO_KEEPOUT_UM) + 20.0}]
set pins_ux [expr {$core_ux - 20.0}]
set pitch [expr {$site * floor(($pins_ux - $pins_lx) / ([llength $ordered] - 1) / $site)}]
set x [expr {$site * ceil($pins_lx / $site)}]
foreach name $ordered {
  if {$name ne ""} {
    place_pin -pin_name $name -layer Metal4 -location [list $x 0.6] -pin_size {0.24 1.2} -force_to_die_boundary
  }
  set x [expr {$x + $pitch}]
}
