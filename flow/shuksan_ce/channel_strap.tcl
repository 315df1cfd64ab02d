# The grid's channel repair puts a 3 um VDD strap on TopMetal2 in the
# channel between the south and north partitions, 4.56 um from the 6 um VSS
# strap below it. The kit's rule TM2.bR asks 5 um beside a TopMetal2 line
# over 5 um wide with a parallel run over 50 um, and sign-off's deck flagged
# it (R16). Each narrow TopMetal2 supply strap that close to a wide one is
# moved away, with its vias, its pin and the TopMetal1 straps that end in it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set wide [expr {5 * $units}]
set space [expr {5 * $units}]
set run [expr {50 * $units}]
set tm1_space [expr {round(1.64 * $units)}]

# supply shapes on TopMetal2
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list $net $swire $box]
    }
  }
}

# shifts first, from the grid as built
set moves {}
foreach strap $straps {
  lassign $strap net swire box
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$height >= $wide || [$box getDX] < $run} continue

  # the shift that clears every wide strap of the other net
  set shift 0
  foreach other $straps {
    lassign $other other_net other_swire other_box
    if {$other_net eq $net || [$other_box yMax] - [$other_box yMin] < $wide} continue
    set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    if {$overlap <= $run} continue
    set below [expr {[$box yMin] - [$other_box yMax]}]
    set above [expr {[$other_box yMin] - [$box yMax]}]
    if {$below >= 0 && $below < $space} {
      set shift [expr {max($shift, $space - $below + 40)}]
    } elseif {$above >= 0 && $above < $space} {
      set shift [expr {min($shift, -($space - $above + 40))}]
    }
  }
  if {$shift == 0} continue
  set low [$box yMin]
  set high [$box yMax]

  # the shifted strap must keep its space to every other strap
  foreach other $straps {
    lassign $other other_net other_swire other_box
    if {$other_box eq $box} continue
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    set gap [expr {max([$other_box yMin] - ($high + $shift), ($low + $shift) - [$other_box yMax])}]
    set needed [expr {[$other_box yMax] - [$other_box yMin] >= $wide ? $space : 2 * $units}]
    if {$gap < $needed} {
      utl::error FLW 850 "no room to move the [$net getName] strap at [expr {double($low) / $units}] um"
    }
  }
  lappend moves [list $net $swire $box $shift]
}

set moved 0
foreach move $moves {
  lassign $move net swire box shift
  set low [$box yMin]
  set high [$box yMax]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set layer [$box getTechLayer]
  utl::info FLW 849 [format "moving the %s strap on TopMetal2 at %.2f um by %.2f um" \
    [$net getName] [expr {double($low) / $units}] [expr {double($shift) / $units}]]

  # the strap and the vias in it
  set type [$box getWireShapeType]
  set vias {}
  foreach item [$swire getWires] {
    if {![$item isVia]} continue
    lassign [$item getViaXY] x y
    if {$x >= $x_low && $x <= $x_high && $y >= $low && $y <= $high} {
      lappend vias $item
    }
  }
  foreach via $vias {
    lassign [$via getViaXY] x y
    set tech_via [$via getTechVia]
    set master [expr {$tech_via ne "NULL" ? $tech_via : [$via getBlockVia]}]
    odb::dbSBox_create $swire $master $x [expr {$y + $shift}] [$via getWireShapeType]
    odb::dbSBox_destroy $via
  }
  odb::dbSBox_create $swire $layer $x_low [expr {$low + $shift}] $x_high [expr {$high + $shift}] $type
  odb::dbSBox_destroy $box

  # TopMetal1 straps of the same net that end in the strap follow it
  set edge [expr {$shift > 0 ? $high : $low}]
  set stretched 0
  foreach item [$swire getWires] {
    if {[$item isVia] || [[$item getTechLayer] getName] ne "TopMetal1"} continue
    if {[$item xMin] < $x_low || [$item xMax] > $x_high} continue
    if {$shift > 0 && [$item yMax] == $edge} {
      set new [list [$item xMin] [$item yMin] [$item xMax] [expr {$edge + $shift}]]
    } elseif {$shift < 0 && [$item yMin] == $edge} {
      set new [list [$item xMin] [expr {$edge + $shift}] [$item xMax] [$item yMax]]
    } else {
      continue
    }
    odb::dbSBox_create $swire [$item getTechLayer] {*}$new [$item getWireShapeType]
    odb::dbSBox_destroy $item
    incr stretched
  }

  # the strap's pin, a box of the net's one pin, which is drawn again
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set found 0
      foreach pin [$bpin getBoxes] {
        set shape [list [$pin getTechLayer] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {$shape eq [list $layer $x_low $low $x_high $high]} {
          set shape [list $layer $x_low [expr {$low + $shift}] $x_high [expr {$high + $shift}]]
          set found 1
        }
        lappend shapes $shape
      }
      if {!$found} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
  utl::info FLW 851 "[llength $vias] vias and $stretched TopMetal1 straps moved with it"
  incr moved
}
utl::info FLW 852 "$moved TopMetal2 straps moved off wide straps"
set ::routed_edits [expr {[info exists ::routed_edits] ? $::routed_edits + $moved : $moved}]
