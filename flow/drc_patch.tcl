# Patches on the routed database for the kit deck's markers that the
# detailed router does not see. Its own rules pass a wire whose end stops
# inside a wrong-way jog, and a via pad a few nanometres wider than the wire
# beside it, and the kit's deck marks the step as too narrow (M4.a) or as a
# notch (M2.b) (R16d). Each marker whose edges lie on one net gets a
# rectangle of that net that fills the step, where no other net comes
# within the layer's spacing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# markers of the sign-off DRC report given as DRC_MARKERS
set channel [open $::env(DRC_MARKERS)]
set report [read $channel]
close $channel
set markers {}
foreach item [regexp -all -inline {<item>.*?</item>} $report] {
  if {![regexp {<category>'([^']+)'</category>} $item -> rule]} {
    utl::error FLW 853 "a marker without a rule in $::env(DRC_MARKERS)"
  }
  if {![regexp {<value>edge-pair: \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)[|/]\(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)</value>} \
          $item -> x1 y1 x2 y2 x3 y3 x4 y4]} {
    utl::error FLW 854 "marker $rule is not an edge pair"
  }
  set xs [lmap value [list $x1 $x2 $x3 $x4] {expr {round($value * $units)}}]
  set ys [lmap value [list $y1 $y2 $y3 $y4] {expr {round($value * $units)}}]
  lappend markers [list $rule [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
utl::info FLW 855 "[llength $markers] markers in $::env(DRC_MARKERS)"

set layers {M1 Metal1 M2 Metal2 M3 Metal3 M4 Metal4 M5 Metal5 TM1 TopMetal1}

# wire rectangles of every signal net on the marked layers, in buckets of
# 20 um
set bucket [expr {20 * $units}]
set marked {}
foreach marker $markers {
  if {[regexp {^(M[1-5]|TM1)\.} [lindex $marker 0] -> prefix]} {
    lappend marked [dict get $layers $prefix]
  }
}
set marked [lsort -unique $marked]
set buckets [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      set rects {}
      if {[$item isVia]} {
        set master [$item getTechVia]
        if {$master eq "NULL"} {
          set master [$item getVia]
        }
        lassign [$item getViaXY] x y
        foreach box [$master getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend rects [list [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
      foreach rect $rects {
        lassign $rect name left bottom right top
        if {$name ni $marked} continue
        for {set i [expr {$left / $bucket}]} {$i <= $right / $bucket} {incr i} {
          for {set j [expr {$bottom / $bucket}]} {$j <= $top / $bucket} {incr j} {
            dict lappend buckets $name,$i,$j [list $net $left $bottom $right $top]
          }
        }
      }
    }
  }
}

# wire rectangles on a layer within a halo of a box
proc wire_rects {layer_name box halo} {
  lassign $box x_low y_low x_high y_high
  set found {}
  for {set i [expr {($x_low - $halo) / $::bucket}]} {$i <= ($x_high + $halo) / $::bucket} {incr i} {
    for {set j [expr {($y_low - $halo) / $::bucket}]} {$j <= ($y_high + $halo) / $::bucket} {incr j} {
      if {![dict exists $::buckets $layer_name,$i,$j]} continue
      foreach rect [dict get $::buckets $layer_name,$i,$j] {
        lassign $rect net left bottom right top
        if {$right < $x_low - $halo || $left > $x_high + $halo
            || $top < $y_low - $halo || $bottom > $y_high + $halo} continue
        lappend found $rect
      }
    }
  }
  return [lsort -unique $found]
}

set patches {}
set patched 0
foreach marker $markers {
  lassign $marker rule x_low y_low x_high y_high
  if {![regexp {^(M[1-5]|TM1)\.([ab])$} $rule -> prefix kind]} {
    utl::warn FLW 856 "no patch for rule $rule"
    continue
  }
  set layer_name [dict get $layers $prefix]
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set touching [wire_rects $layer_name [list $x_low $y_low $x_high $y_high] 0]
  set nets [lsort -unique [lmap rect $touching {lindex $rect 0}]]
  if {[llength $nets] != 1} {
    utl::warn FLW 857 "$rule at [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] touches [llength $nets] nets"
    continue
  }
  set net [lindex $nets 0]

  # A notch is filled between its two edges. A narrow step at a jog is
  # filled over the crossing of the upright and the level rectangle.
  if {$kind eq "b"} {
    set patch [list $x_low $y_low $x_high $y_high]
  } else {
    set upright {}
    set level {}
    foreach rect $touching {
      lassign $rect owner left bottom right top
      if {$top - $bottom > $right - $left} {
        set upright $rect
      } else {
        set level $rect
      }
    }
    if {$upright eq "" || $level eq ""} {
      utl::warn FLW 858 "$rule at [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] is not at a jog"
      continue
    }
    set patch [list [lindex $upright 1] [lindex $level 2] [lindex $upright 3] [lindex $level 4]]
  }

  # no other net within the layer's spacing
  set clear 1
  foreach rect [wire_rects $layer_name $patch $spacing] {
    if {[lindex $rect 0] ne $net} {
      set clear 0
    }
  }
  if {!$clear} {
    utl::warn FLW 859 "$rule at [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] has another net within [expr {double($spacing) / $units}] um"
    continue
  }

  # two markers of one step share a patch
  if {$patch in $patches} continue
  lappend patches $patch

  lassign $patch left bottom right top
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $left $bottom
  $encoder addRect 0 0 [expr {$right - $left}] [expr {$top - $bottom}]
  $encoder end
  utl::info FLW 860 [format "%s patch on %s at %.3f %.3f to %.3f %.3f" $rule [$net getName] \
    [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
    [expr {double($right) / $units}] [expr {double($top) / $units}]]
  incr patched
}
utl::info FLW 861 "$patched patches for [llength $markers] markers"
write_db $::env(RESULTS_DIR)/5_2_route.odb
