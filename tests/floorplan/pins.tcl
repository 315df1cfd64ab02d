# usage: openroad -exit tests/floorplan/pins.tcl, or source it beside
# check.tcl. PARTITION_ODB and TOP_ODB name other databases than the placed
# ones, PARTITION_PORTS and TOP_PORTS other records than those in doc/.
namespace eval pins {
  variable project [file normalize [file dirname [info script]]/../..]
  variable tolerance 0.01
  variable failures 0
  variable shown 0

  proc fail {message} {
    variable failures
    variable shown
    incr failures
    if {[incr shown] <= 40} { puts "FAIL: $message" }
  }

  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return [file normalize $::env($name)] }
    return $default
  }

  # rows of every list-table in a record, each a dict from header to cell
  proc tables {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set tables {}
    set rows {}
    set inside 0
    foreach line [concat $lines {{}}] {
      if {[string match ".. list-table::*" $line]} {
        set inside 1
        set rows {}
        continue
      }
      if {!$inside} continue
      if {[regexp {^   \* - (.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
      } elseif {[regexp {^     - (.*)$} $line -> cell]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
      } elseif {[regexp {^\S} $line] || ($line eq "" && [llength $rows])} {
        set header [lindex $rows 0]
        set table {}
        foreach row [lrange $rows 1 end] {
          if {[llength $row] != [llength $header]} { error "$path: a row of [llength $row] cells under [llength $header] headers: $row" }
          set entry {}
          foreach key $header value $row { dict set entry $key $value }
          lappend table $entry
        }
        lappend tables $table
        set inside 0
      } elseif {[llength $rows]} {
        error "$path: unread line in a table: $line"
      }
    }
    return $tables
  }

  proc number_pair {text path} {
    if {![regexp {^(-?[0-9.]+), (-?[0-9.]+)$} $text -> x y]} { error "$path: position '$text' is not 'x, y'" }
    return [list $x $y]
  }

  # the record's ports, one entry for each bit: edge, layer, x, y
  proc recorded {path} {
    set signals {}
    set supplies {}
    foreach table [tables $path] {
      foreach row $table {
        if {![regexp {^``(.+)``$} [dict get $row Port] -> name]} { error "$path: port '[dict get $row Port]' is not a literal" }
        if {[dict exists $row Straps]} {
          if {![regexp {^([xy]) (-?[0-9.]+) to (-?[0-9.]+)$} [dict get $row "Centres (um)"] -> axis first last]} {
            error "$path: centres of $name do not read 'x|y first to last'"
          }
          dict set supplies $name [list [dict get $row Layer] [dict get $row Straps] $axis $first $last]
          continue
        }
        set place [dict get $row "Position (um)"]
        set edge [dict get $row Edge]
        set layer [dict get $row Layer]
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
          if {![regexp {^(.*) to (.*)$} $place -> low_place high_place]} { error "$path: $name gives no 'first to last' position" }
          lassign [number_pair $low_place $path] x0 y0
          lassign [number_pair $high_place $path] x1 y1
          for {set bit $low} {$bit <= $high} {incr bit} {
            set share [expr {double($bit - $low) / ($high - $low)}]
            dict set signals "$base\[$bit\]" [list $edge $layer [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
          }
        } else {
          dict set signals $name [list $edge $layer {*}[number_pair $place $path]]
        }
      }
    }
    if {![dict size $signals]} { error "$path holds no signal port" }
    return [list $signals $supplies]
  }

  # the database's ports in the record's terms
  proc placed {path} {
    if {![file exists $path]} { error "$path is missing" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set signals {}
    set supplies {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set boxes {}
      foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set centres {}
        set kinds {}
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          if {[$box getDX] >= [$die dx]} {
            lappend centres [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
            lappend kinds "$layer y"
          } elseif {[$box getDY] >= [$die dy]} {
            lappend centres [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
            lappend kinds "$layer x"
          }
        }
        if {![llength $centres]} {
          fail "supply $name has no strap across the die in $path"
          continue
        }
        set centres [lsort -real $centres]
        dict set supplies $name [list [lsort -unique $kinds] [llength $centres] [lindex $centres 0] [lindex $centres end]]
        continue
      }
      if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes in $path"
        continue
      }
      set box [lindex $boxes 0]
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      dict set signals $name [list $edge [[$box getTechLayer] getName] \
        [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}] \
        [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]]
    }
    return [list $signals $supplies]
  }

  proc compare {level odb record} {
    variable tolerance
    puts "pins: $level, $odb against $record"
    if {[catch {recorded $record} found]} {
      fail "$level: $found"
      return
    }
    lassign $found recorded_signals recorded_supplies
    lassign [placed $odb] placed_signals placed_supplies

    dict for {name pin} $placed_signals {
      if {![dict exists $recorded_signals $name]} {
        fail "$level: $name is in the database but not in the record"
        continue
      }
      lassign $pin edge layer x y
      lassign [dict get $recorded_signals $name] record_edge record_layer record_x record_y
      if {$edge ne $record_edge} { fail "$level: $name is on the $edge edge, the record has $record_edge" }
      if {$layer ne $record_layer} { fail "$level: $name is on $layer, the record has $record_layer" }
      if {abs($x - $record_x) > $tolerance || abs($y - $record_y) > $tolerance} {
        fail [format "%s: %s is at %.3f, %.3f, the record has %.3f, %.3f" $level $name $x $y $record_x $record_y]
      }
    }
    dict for {name pin} $recorded_signals {
      if {![dict exists $placed_signals $name]} { fail "$level: $name is in the record but not in the database" }
    }

    dict for {name supply} $placed_supplies {
      if {![dict exists $recorded_supplies $name]} {
        fail "$level: supply $name is in the database but not in the record"
        continue
      }
      lassign $supply kinds count first last
      lassign [dict get $recorded_supplies $name] record_layer record_count axis record_first record_last
      if {$kinds ne [list "$record_layer $axis"]} { fail "$level: $name straps are [join $kinds {, }], the record has $record_layer $axis" }
      if {$count != $record_count} { fail "$level: $name has $count straps, the record has $record_count" }
      if {abs($first - $record_first) > $tolerance || abs($last - $record_last) > $tolerance} {
        fail [format "%s: %s straps lie at %.3f to %.3f, the record has %.3f to %.3f" $level $name $first $last $record_first $record_last]
      }
    }
    dict for {name supply} $recorded_supplies {
      if {![dict exists $placed_supplies $name]} { fail "$level: supply $name is in the record but not in the database" }
    }
    puts "pins: $level, [dict size $placed_signals] signal and [dict size $placed_supplies] supply ports compared"
  }

  foreach {level prefix} {ce_antenna PARTITION shuksan_ce TOP} {
    set odb [setting ${prefix}_ODB $project/build/$level/results/3_place.odb]
    set record [setting ${prefix}_PORTS $project/doc/ports_$level.rst]
    if {[catch {compare $level $odb $record} message]} { fail "$level: $message" }
  }

  if {$failures} {
    if {$shown > 40} { puts "... [expr {$shown - 40}] more" }
    puts "pins check: $failures failed"
    exit 1
  }
  puts "pins check: all passed"
}
