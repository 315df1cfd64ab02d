set project [file normalize [file dirname [info script]]/../..]
set build $project/build
set failures {}

proc setting {block name} {
  set channel [open $::project/flow/$block/config.mk]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    error "flow/$block/config.mk sets no $name"
  }
  return [string trim $value]
}

proc database {level name} {
  set variable [string toupper $level]_ODB
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [file normalize $::env($variable)]
  }
  foreach stage {6_final 3_place} {
    set path $::build/$name/results/$stage.odb
    if {[file exists $path]} { return $path }
  }
  return $::build/$name/results/6_final.odb
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um2 {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

# rectangles as {xmin ymin xmax ymax}, clipped to a window
proc clip {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
  }
  return $clipped
}

# area of the union, on the grid of the rectangles' own edges
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
          set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# standard cells: every instance but macros and fillers
proc cells {block} {
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr count
    set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
  }
  return [list $count $area]
}

set rows {}
foreach {level name} {partition ce_antenna top shuksan_ce} {
  set path [database $level $name]
  if {![file exists $path]} {
    lappend failures "$name: $path is missing"
    continue
  }
  set block [load $path]
  set dbu [$block getDbUnitsPerMicron]

  # macros with their halos, and the partitions
  set halo [expr {round([setting $name MACRO_KEEPOUT_UM] * $dbu)}]
  set partitions {}
  set footprints {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set footprint [box [$inst getBBox]]
    if {[[$inst getMaster] getName] eq "ce_antenna"} {
      lappend partitions $footprint
    } else {
      lappend footprints $footprint
      lassign $footprint x0 y0 x1 y1
      lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  lassign [cells $block] count cell_area

  # region: the partition's core, or the top's die less the partitions
  # (channels stay top area)
  if {$level eq "partition"} {
    set window [box [$block getCoreArea]]
    set region "core"
    if {[llength $partitions]} { lappend failures "$name: holds [llength $partitions] partitions" }
  } else {
    set window [box [$block getDieArea]]
    set region "die less [llength $partitions] partitions"
    if {[llength $partitions] != 4} { lappend failures "$name: [llength $partitions] partitions, not 4" }
  }

  # areas, each overlap counted once
  lassign $window x0 y0 x1 y1
  set region_area [expr {wide($x1 - $x0) * ($y1 - $y0) - [union_area [clip $partitions $window]]}]
  set blocked [expr {[union_area [clip [concat $partitions $macros] $window]] - [union_area [clip $partitions $window]]}]
  set free [expr {$region_area - $blocked}]
  set macro_area [union_area [clip $footprints $window]]
  if {$free <= 0} {
    lappend failures "$name: no free area in the $region"
    continue
  }
  lappend rows [list $name [file rootname [file tail $path]] $region [um2 $block $region_area] \
    [llength $macros] [um2 $block $blocked] [um2 $block $free] $count [um2 $block $cell_area] [expr {100.0 * $cell_area / $free}] \
    [expr {100.0 * ($cell_area + $macro_area) / $region_area}] $path]
}

# summary table
puts "utilization: cells over the free area (the region less macros and their halos), and cells with macros over the region"
set format "%-10s %-9s %-22s %12s %6s %12s %12s %7s %12s %7s %8s"
puts [format $format level database region region_um2 macros blocked_um2 free_um2 cells cells_um2 cells_% +macros_%]
foreach row $rows {
  lassign $row name stage region region_area macros blocked free count cell_area utilization with_macros path
  puts [format "%-10s %-9s %-22s %12.1f %6d %12.1f %12.1f %7d %12.1f %7.2f %8.2f" \
    $name $stage $region $region_area $macros $blocked $free $count $cell_area $utilization $with_macros]
}
foreach row $rows {
  puts "utilization: [lindex $row 0] read [lindex $row end]"
}
if {[llength $failures]} {
  foreach failure $failures { puts "utilization: FAIL $failure" }
  exit 1
}
