# Drivers of the partitions' inputs on long nets take a stronger master
# before the placement's repair. The full routes send some of these nets
# round the channels at up to three times their length, where no repair
# before them sees it. In R19b three sdfrbpq_1 outputs in the south strip
# reached u_ant2's pins 700 um away with 488 fF and 3.07 ns of slew.
#
# The routed repair is no place for this. There the new masters leave their
# old wires open, and in R22's first stage the antenna repair read them as
# floating gates and added 449 diodes where 259 served without the change.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(PARTITION_INPUT_REACH_UM)]
set stronger {
  sg13g2_buf_1 sg13g2_buf_8
  sg13g2_buf_2 sg13g2_buf_8
  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
  sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
}

# nets into partition inputs that reach further than PARTITION_INPUT_REACH_UM
set resize {}
set long 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_antenna"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $reach} continue
    incr long
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[dict exists $stronger $master] && ![dict exists $resize [$cell getName]]} {
        dict set resize [$cell getName] [dict get $stronger $master]
      }
    }
  }
}

# Detailed placement legalizes the new masters with every other cell.
dict for {name master} $resize {
  replace_cell $name $master
}
utl::info FLW 867 "[dict size $resize] drivers to a stronger master, on $long partition input pins over $::env(PARTITION_INPUT_REACH_UM) um away"
