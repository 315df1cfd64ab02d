# No rows over the upper coefficient table's columns between the table and
# the partitions. Cells placed there joined logic south of the table across
# it, where the global router counted tracks that the macro's supply pins
# and TopMetal1's wide wires take, and the detailed router stalled at about
# 650 shorts and spacing faults over the table (R07l). The rows go before
# global placement. Cut after it, they sent their 356 cells into the
# band's top rows at detailed placement, up to 129% of the rows' area
# (R10).
set block [ord::get_db_block]
set table ""
foreach inst [$block getInsts] {
  if {[string match $::env(MACRO_TABLE1) [$inst getName]]} {
    set table $inst
  }
}
if {$table eq ""} {
  utl::error FLW 819 "no instance matches MACRO_TABLE1 $::env(MACRO_TABLE1)"
}
set keepout [expr {round($::env(MACRO_KEEPOUT_UM) * [$block getDbUnitsPerMicron])}]
set table_box [$table getBBox]
set row_end [expr {[$table_box xMin] - $keepout}]

set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$table_box yMax] || [$box xMax] <= $row_end} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  set origin [$row getOrigin]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  incr shortened
}
utl::info FLW 820 "shortened $shortened rows over [$table getName]"
