# Each buffer that drives a partition's scan input becomes an
# sg13g2_buf_8 before the routed repair. The partition's scan inputs enter
# delay cells whose delay grows steeply with the input slew, and the
# partition's Liberty view, by which the top's repair and sign-off time
# them, does not follow it. In R16c a buf_2 on 0.41 pF left 1.3 ns of slew
# at u_ant2's scan input, and flat timing missed setup by 2 ps there while
# sign-off passed (runs R16c and R16f).
set block [ord::get_db_block]
set strong sg13g2_buf_8
set weak {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# drivers of the scan inputs
set resize {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_antenna"} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] getName] in $weak && [$cell getName] ni $resize} {
        lappend resize [$cell getName] $strong
      }
    }
  }
}

utl::info FLW 863 "[expr {[llength $resize] / 2}] scan input drivers of the partitions to $strong"
if {[llength $resize]} {
  set ::env(ECO_RESIZE) $resize
  source $::env(PROJECT)/flow/resize_cells.tcl
}
