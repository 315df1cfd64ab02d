# SRAM clock pins early: the macros' read path, about 5.3 ns from clock to
# data, binds, while their address and data inputs have about 5 ns to
# spare. Each macro therefore takes its clock through a buffer of its own
# from the output of its branch's first buffer, instead of from a leaf.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_BUFFER)]
set count 0
foreach inst [$block getInsts] {
  if {![string match $::env(EARLY_CLOCK_MACROS) [[$inst getMaster] getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL" && [string match *BIST* [[$iterm getMTerm] getName]] == 0} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 812 "[$inst getName] has no connected clock pin"
  }

  # walk up the tree's buffers from the macro's leaf net, to the port or
  # to the clock gate that drives them
  set net [[lindex $pins 0] getNet]
  set path [list $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
    lappend path $net
  }
  if {[llength $path] < 3} {
    utl::error FLW 813 "the clock of [$inst getName] is too shallow to take earlier"
  }
  set source [lindex $path end-1]

  # the macro's own buffer, beside its clock pins
  set name early_clock_[incr count]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set early [odb::dbNet_create $block ${name}_net]
  $early setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $source
    } else {
      $iterm connect $early
    }
  }
  set box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $early
  }
  utl::info FLW 814 "[$inst getName] clocked from [$source getName] through $name"
}
global_connect
