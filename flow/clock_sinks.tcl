# The tree builder hangs a few registers on an upper level of the tree, far
# from its buffer, where the clock slew at the typical corner reached
# 290 ps against the 150 ps allowed. Each register clock pin more than
# CLOCK_SINK_REACH_UM from the buffer that drives it gets a buffer of its
# own beside it.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CLOCK_SINK_REACH_UM)]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
    set name clock_sink_[incr count]
    insert_buffer -buffer_cell $::env(EARLY_CLOCK_BUFFER) -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
  }
}
utl::info FLW 816 "buffered $count distant clock sinks"
