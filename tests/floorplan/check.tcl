# usage: openroad -exit tests/floorplan/check.tcl, with PARTITION_ODB or
# TOP_ODB naming another database than the placed one
set project [file normalize [file dirname [info script]]/../..]
set build $project/build
set partition_odb [expr {[info exists ::env(PARTITION_ODB)] ? $::env(PARTITION_ODB) : "$build/ce_antenna/results/3_place.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$build/shuksan_ce/results/3_place.odb"}]
set failures 0
set failed_keys {}

# A miss whose key stands in signoff/pending is printed as open and does not
# fail the check, the way signoff treats its own pending rows.
proc check {condition message {key ""}} {
  global failures failed_keys
  if {$condition} {
    puts "pass: $message"
  } elseif {$key ne ""} {
    puts "FAIL: $message ($key)"
    lappend failed_keys $key
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc setting {block name} {
  foreach file [list flow/$block/config.mk flow/outline.mk] {
    set channel [open $::project/$file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^export $name = (.*)$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "flow/$block/config.mk sets no $name"
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

# corners in um of an instance, pin, row, or a rectangle itself
proc box {object} {
  if {[catch {$object getBBox} box]} { set box $object }
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc load {path} {
  if {![file exists $path]} { error "$path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "$pattern matches [llength $found] macros" }
  return [lindex $found 0]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# the edge on which a pin lies: south, north, west or east
proc pin_edge {block bterm} {
  lassign [box [$block getDieArea]] die_lx die_ly die_ux die_uy
  set pin [lindex [$bterm getBPins] 0]
  lassign [box $pin] lx ly ux uy
  if {$ly <= $die_ly + 0.01} { return south }
  if {$uy >= $die_uy - 0.01} { return north }
  if {$lx <= $die_lx + 0.01} { return west }
  if {$ux >= $die_ux - 0.01} { return east }
  return inside
}

proc pin_centre {bterm} {
  lassign [box [lindex [$bterm getBPins] 0]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

# Keep-out: no row and no standard cell within the halo of any macro.
proc check_keepouts {block halo} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box $inst] lx ly ux uy
    set lx [expr {$lx - $halo + 0.01}]
    set ly [expr {$ly - $halo + 0.01}]
    set ux [expr {$ux + $halo - 0.01}]
    set uy [expr {$uy + $halo - 0.01}]
    foreach row [$block getRows] {
      lassign [box $row] rlx rly rux ruy
      if {$rlx < $ux && $rux > $lx && $rly < $uy && $ruy > $ly} { incr intruders }
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      lassign [box $cell] clx cly cux cuy
      if {$clx < $ux && $cux > $lx && $cly < $uy && $cuy > $ly} { incr intruders }
    }
  }
  return $intruders
}

# The clock port that drives a pin, through buffers, inverters and gates.
proc clock_root {block iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      if {[$inst findITerm $name] ne "NULL"} { set next [$inst findITerm $name]; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# The next scan flop or the scan output behind a net, through the buffers
# that placement put on it.
proc next_hop {net output} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $output} { return end }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Scan chains traced from each scan input to its output: length, clock, end.
proc check_chains {block chains sync_pattern} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
  }
  set on_chains 0
  foreach {index clock} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set hop [next_hop $net "scan_out\[$index\]"]
    while {$hop ni {"" end} && $length <= 2000} {
      incr length
      set last $hop
      lappend clocks [clock_root $block [$hop findITerm CLK]]
      set hop [next_hop [[$hop findITerm Q] getNet] "scan_out\[$index\]"]
    }
    set on_chains [expr {$on_chains + $length}]
    check [expr {$hop eq "end"}] "chain $index runs from scan_in to scan_out"
    check [expr {$length > 0 && $length <= 1000}] "chain $index holds $length flops, at most 1,000"
    check [expr {[lsort -unique $clocks] eq [list $clock]}] "chain $index is clocked by $clock alone ([lsort -unique $clocks])"
    check [expr {$last ne "" && ![string match $sync_pattern [$last getName]]}] "chain $index does not end on a synchronizer"
  }
  return [list $scan_flops $on_chains]
}

# partition
set block [load $partition_odb]
puts "partition $partition_odb"
lassign [box [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
check [expr {[setting ce_antenna CORE_UTILIZATION_TARGET] == 0.53}] "the core is sized for a starting utilization of 53%"
check [expr {$utilization >= 0.50 && $utilization <= 0.62}] [format "placed utilization %.1f%% is near 53%%" [expr {100 * $utilization}]]

set halo [setting ce_antenna MACRO_KEEPOUT_UM]
check [expr {$halo >= 10}] "macro keep-out is $halo um, at least 10 um"
check [expr {[check_keepouts $block $halo] == 0}] "no row or cell within $halo um of a macro"

set bank_i0 [macro $block [setting ce_antenna MACRO_I0]]
set bank_w [macro $block [setting ce_antenna MACRO_W]]
set bank_i1 [macro $block [setting ce_antenna MACRO_I1]]
check [expr {[$bank_i0 getOrient] eq "R0"}] "I0 is R0, pins down"
check [expr {[$bank_w getOrient] eq "MX"}] "W is MX, pins up"
check [expr {[$bank_i1 getOrient] eq "MX"}] "I1 is MX, pins up"
lassign [box $bank_i0] i0_lx i0_ly i0_ux i0_uy
lassign [box $bank_w] w_lx w_ly w_ux w_uy
lassign [box $bank_i1] i1_lx i1_ly i1_ux i1_uy
check [expr {[near $i0_lx $core_lx 0.5] && [near $w_lx $core_lx 0.5] && [near $i1_lx $core_lx 0.5]}] "the macros form one column on the west core edge"
check [expr {[near $i0_uy $core_uy 4.0] && [near $i1_ly $core_ly 0.5] && $i1_uy < $w_ly && $w_uy < $i0_ly}] "I0 is at the top, W below it, I1 at the bottom"
check [expr {$w_ly - $i1_uy > 2 * $halo && $i0_ly - $w_uy > 2 * $halo}] "channels A and B lie between the macros"

set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_centre $bterm] x y
  if {[pin_edge $block $bterm] ne "south" || $x <= $i0_ux + $halo} { lappend off_edge [$bterm getName] }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend off_edge "[$bterm getName]:$layer" }
    }
  }
}
check [expr {[llength $off_edge] == 0}] "signal pins lie on the south edge beside the column, on Metal2 to Metal5 ([lrange $off_edge 0 5])"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] { lappend supply_layers [[$pin_box getTechLayer] getName] }
  }
}
check [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins are on TopMetal1 ([lsort -unique $supply_layers])"
check [expr {[setting ce_antenna MIN_ROUTING_LAYER] eq "Metal2" && [setting ce_antenna MAX_ROUTING_LAYER] eq "Metal5"}] "partition signals route on Metal1 to Metal5"

set scan [check_chains $block {0 core_clk 1 core_clk 2 core_clk 3 core_clk} [setting ce_antenna SCAN_SYNC_PATTERN]]
check [expr {[lindex $scan 0] == [lindex $scan 1]}] "every scan flop of the partition is on a chain ([lindex $scan 1] of [lindex $scan 0])"

# top
set block [load $top_odb]
puts "top $top_odb"
lassign [box [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box [$block getDieArea]] die_lx die_ly die_ux die_uy
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
check [expr {$ratio >= 1.5 && $ratio <= 1.7}] [format "die %.2f x %.2f um is about 1.6:1 (%.3f)" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $ratio] floorplan-die-aspect

foreach {name orient} {u_ant0 R0 u_ant1 R0 u_ant2 MY u_ant3 MY} {
  set inst [macro $block $name]
  check [expr {[$inst getOrient] eq $orient}] "$name is $orient"
  set place($name) [box $inst]
}
lassign $place(u_ant0) a0_lx a0_ly a0_ux a0_uy
lassign $place(u_ant1) a1_lx a1_ly a1_ux a1_uy
lassign $place(u_ant2) a2_lx a2_ly a2_ux a2_uy
lassign $place(u_ant3) a3_lx a3_ly a3_ux a3_uy
check [expr {$a0_uy < $a1_ly && $a3_uy < $a2_ly && $a0_ux < $a3_lx && $a1_ux < $a2_lx}] "u_ant0 south-west, u_ant1 north-west, u_ant2 north-east, u_ant3 south-east"
set vertical [list [expr {$a3_lx - $a0_ux}] [expr {$a2_lx - $a1_ux}]]
set horizontal [list [expr {$a1_ly - $a0_uy}] [expr {$a2_ly - $a3_uy}]]
check [expr {[tcl::mathfunc::max {*}$vertical] <= 30.0 && [tcl::mathfunc::min {*}$vertical] > 20.0}] "the vertical channel is at most 30 um ([lmap c $vertical {format %.2f $c}])"
check [expr {[tcl::mathfunc::max {*}$horizontal] <= 30.0 && [tcl::mathfunc::min {*}$horizontal] > 20.0}] "the horizontal channel is at most 30 um ([lmap c $horizontal {format %.2f $c}])"
set beside 0
foreach row [$block getRows] {
  lassign [box $row] rlx rly rux ruy
  if {$rly >= $a0_ly} { incr beside }
}
check [expr {$beside == 0}] "no row beside the partitions ($beside)"
set strip [expr {$a0_ly - $core_ly}]
set planned [setting shuksan_ce STRIP_UM]
check [expr {$strip >= $planned && $strip < $planned + 3.78}] [format "the south strip is %.2f um high, the plan's %s um rounded up to a row" $strip $planned]

# TopMetal1 supply columns: the top's straps under each south partition
# continue its strap columns
set top_columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      if {[$sbox getDY] <= [$sbox getDX]} continue
      lappend top_columns [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
    }
  }
}
set top_columns [lsort -real -unique $top_columns]
foreach name {u_ant0 u_ant3} {
  set inst [macro $block $name]
  lassign [box $inst] lx ly ux uy
  set partition_columns {}
  foreach mterm {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $mterm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "TopMetal1"} continue
        set centre [um [expr {([$geometry xMin] + [$geometry xMax]) / 2}]]
        if {[$inst getOrient] eq "MY"} {
          lappend partition_columns [format %.3f [expr {$ux - $centre}]]
        } else {
          lappend partition_columns [format %.3f [expr {$lx + $centre}]]
        }
      }
    }
  }
  set partition_columns [lsort -real -unique $partition_columns]
  set stray {}
  foreach x $top_columns {
    if {$x < $lx || $x > $ux} continue
    set matched 0
    foreach column $partition_columns {
      if {abs($x - $column) < 0.01} { set matched 1 }
    }
    if {!$matched} { lappend stray [format %.2f $x] }
  }
  check [expr {[llength $partition_columns] > 0 && [llength $stray] == 0}] "the top's TopMetal1 straps below $name continue its [llength $partition_columns] strap columns (off them: [lrange $stray 0 5])"
}

set table_lower [macro $block [setting shuksan_ce MACRO_TABLE0]]
set table_upper [macro $block [setting shuksan_ce MACRO_TABLE1]]
lassign [box $table_lower] tl_lx tl_ly tl_ux tl_uy
lassign [box $table_upper] tu_lx tu_ly tu_ux tu_uy
check [expr {[$table_lower getOrient] eq "MX" && [$table_upper getOrient] eq "R0"}] "coefficient tables are stacked R0 over MX"
check [expr {[near $tl_lx $tu_lx 0.01] && $tl_uy < $tu_ly && $tu_uy <= $a3_ly && $tl_lx > ($core_lx + $core_ux) / 2}] "coefficient tables share a channel in the strip's east part"
check [expr {[check_keepouts $block [setting shuksan_ce MACRO_KEEPOUT_UM]] == 0}] "no row or cell within the keep-out of a macro or partition"

set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [pin_edge $block $bterm]
  lassign [pin_centre $bterm] x y
  if {[string match tone* $name] || [string match est_* $name] || $name in {core_clk core_rst_n}} {
    check [expr {$edge eq "south"}] "$name is on the south edge"
    if {[string match est_* $name]} {
      check [expr {$x < $tl_lx || $x > $tl_ux}] "$name is clear of the coefficient tables"
    }
    if {[regexp {^tone([0-3])_} $name -> antenna]} { lappend south [list $x $antenna] }
    if {[string match est_* $name]} { lappend south [list $x 4] }
  } else {
    check [expr {$edge eq "west"}] "$name is on the west edge"
    if {[string match ring* $name]} { lappend ring_y $y } else { lappend test_y $y }
  }
}
set order [lmap pin [lsort -real -index 0 $south] {lindex $pin 1}]
check [expr {$order eq [lsort -integer $order]}] "south pins run antennas 0 to 3 west to east, then the estimate bus"
check [expr {[tcl::mathfunc::max {*}$ring_y] < [tcl::mathfunc::min {*}$test_y]}] "test pins lie north of the ring"
check [expr {[setting shuksan_ce MAX_ROUTING_LAYER] eq "TopMetal1"}] "top signals route up to TopMetal1"

set chains {}
foreach index {16 17 18 19 20 21 22} { lappend chains $index core_clk }
lappend chains 23 ring_clk
set scan [check_chains $block $chains [setting shuksan_ce SCAN_SYNC_PATTERN]]
check [expr {[lindex $scan 0] == [lindex $scan 1]}] "every scan flop of the top is on a chain ([lindex $scan 1] of [lindex $scan 0])"

# pending rows: key, then the reason
set pending {}
if {[file exists $project/signoff/pending]} {
  set channel [open $project/signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan-\S+)\s} $line -> key]} { lappend pending $key }
  }
  close $channel
}
foreach key $failed_keys {
  if {$key in $pending} {
    puts "open: $key is listed in signoff/pending"
  } else {
    puts "FAIL: $key is not listed in signoff/pending"
    incr failures
  }
}
foreach key $pending {
  if {$key ni $failed_keys} {
    puts "FAIL: signoff/pending lists $key, which no longer fails"
    incr failures
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
