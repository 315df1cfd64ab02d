# Patches on the routed database for same-net notches that the detailed
# router leaves. Its route keeps a wire that leaves a port pin and turns at
# once, and the notch between the pin's end and the turn breaks the Metal3
# spacing in the router's own check and in the kit's deck (M3.b), while the
# router's last report names such pins among its unsolved marks. A patch
# can leave a smaller notch beside it, and the router's checker keeps the
# design that it first read, so each round runs in a session of its own and
# patches what a fresh check finds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}

# marks of a router report, as type, nets, layer and box in database units
proc read_marks {file} {
  set marks {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      set others 0
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } else {
          incr others
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x_low y_low x_high y_high layer]} {
      set box [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $::units)}}]
      lappend marks [list [string trim $type] [lsort -unique $nets] $others $layer $box]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 869 "unread line in $file: $line"
    }
  }
  close $channel
  return [lsort -unique $marks]
}

# the router's check on a window around a box
set check 0
proc check_window {box} {
  incr ::check
  lassign $box x_low y_low x_high y_high
  set halo [expr {5 * $::units}]
  set window [list [expr {$x_low - $halo}] [expr {$y_low - $halo}] [expr {$x_high + $halo}] [expr {$y_high + $halo}]]
  set file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_$::check.rpt
  drt::check_drc -box $window -output_file $file -marker_name route_patch_$::check
  return [read_marks $file]
}

# windows of the marks in the router's last report
set windows [lsort -unique [lmap mark [read_marks $::env(REPORTS_DIR)/5_route_drc.rpt] {lindex $mark 4}]]
utl::info FLW 870 "[llength $windows] places marked by the router's last route"

# A spacing mark between shapes of one net is a notch, and a rectangle of
# the net over the mark fills it.
set patched {}
foreach window $windows {
  foreach mark [check_window $window] {
    lassign $mark type nets others layer_name box
    if {$type ne "Metal Spacing" || [llength $nets] != 1 || $others} {
      utl::warn FLW 871 "no patch for $type of [join $nets] on $layer_name"
      continue
    }
    if {$box in $patched} continue
    lappend patched $box
    set net [$block findNet [lindex $nets 0]]
    lassign $box left bottom right top
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $left $bottom
    $encoder addRect 0 0 [expr {$right - $left}] [expr {$top - $bottom}]
    $encoder end
    utl::info FLW 872 [format "patch on %s, %s, at %.3f %.3f to %.3f %.3f" [$net getName] $layer_name \
      [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
      [expr {double($right) / $units}] [expr {double($top) / $units}]]
  }
}
utl::info FLW 873 "[llength $patched] patches"
if {[llength $patched]} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
