# No rows beside the partitions, so the channels hold no cells. Registers
# placed there drew the north partitions' buses along the channels and over
# the partitions, where no horizontal layer is free (R07). Placed in the
# strip, they leave the buses to run straight down on TopMetal1. Soft
# blockages did the same, but global placement counted them into the
# estimator's region as well and stopped (GPL-0301). The rows go once the
# grid is built, whose straps over the channels follow them; without those
# the TopMetal2 straps over the north partitions had no way to the strip's
# grid (PSM-0069).
set block [ord::get_db_block]
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_antenna"} continue
  set low [[$inst getBBox] yMin]
  if {$strip_top eq "" || $low < $strip_top} {
    set strip_top $low
  }
}
if {$strip_top eq ""} {
  utl::error FLW 817 "no partition to keep the rows beside"
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 818 "removed $removed rows beside the partitions"
