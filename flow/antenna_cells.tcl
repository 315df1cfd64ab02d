# OpenROAD's abstract of ce_antenna carries no antenna values, so a gate on
# either side of the partition's edge can break the kit's rule in the GDS
# while check_antennas passes. Each such gate gets a diode beside it before
# global routing: inside the partition one at each input port, at the top
# one at each gate that a partition output drives.
set block [ord::get_db_block]
set ::antenna_diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$::antenna_diode eq "NULL"} {
  utl::error FLW 832 "the platform has no sg13g2_antennanp"
}

# The diode starts at the given point, clamped into the core, and the
# legalization below takes it to the nearest free site.
proc add_antenna_diode {name net x y} {
  set block [ord::get_db_block]
  set master $::antenna_diode
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 833 "an instance named $name exists already"
  }
  [$inst findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ce_antenna"} {
    lappend partitions $inst
  }
}

# partition: one diode at each input port
# The clock port gets one too. The top's tree reaches it over a wire as long
# as a bus's, and its 1.1 fF is negligible on the root net.
set count 0
if {![llength $partitions]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    regsub -all {[][]} [$bterm getName] _ tag
    add_antenna_diode antenna_$tag $net \
      [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  set where "input ports"
} else {
  # top: one diode beside each standard cell that a partition drives
  foreach partition $partitions {
    foreach output [$partition getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] ne "CORE"} continue
        set gate [[$load getInst] getBBox]
        regsub -all {[^A-Za-z0-9_]} "[[$load getInst] getName]_[[$load getMTerm] getName]" _ tag
        add_antenna_diode antenna_$tag $net [$gate xMax] [$gate yMin]
        incr count
      }
    }
  }
  set where "gates that [llength $partitions] partitions drive"
}
utl::info FLW 834 "placed $count antenna diodes at $where"

# Every other cell is locked while the diodes are legalized, since
# legalization otherwise moved 36 repaired cells of the top by up to 28 um.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $::antenna_diode} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
