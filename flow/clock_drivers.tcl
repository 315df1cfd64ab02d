# The tree builder gives each of the interpolator's gated clocks a leaf
# level whose nets span up to 2,250 um of the strip, driven by buf_8.
# Routed, one such net carried 414 fF of wire and a clock slew of 237 ps at
# the typical corner against 150 ps (R09). Each clock buffer whose net spans
# more than CLOCK_DRIVER_SPAN_UM (half perimeter) becomes the kit's largest
# buffer.
set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(CLOCK_DRIVER_SPAN_UM)]
set strong [[ord::get_db] findMaster $::env(CLOCK_DRIVER_CELL)]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  if {[$driver getMaster] eq $strong} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} continue
  $driver swapMaster $strong
  incr count
}
utl::info FLW 823 "gave $count long clock nets a $::env(CLOCK_DRIVER_CELL) driver"
