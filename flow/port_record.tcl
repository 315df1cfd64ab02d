set level $::env(BLOCK)
set modes $::env(MODES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]

read_db results/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "results/6_final.odb holds [$block getName], not $level"
}

# slow views of the cells, the macros and the partitions
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
foreach macro [lsort -unique $macros] {
  if {$macro eq "ce_antenna"} {
    read_liberty $::env(PARTITION_VIEWS)/ce_antenna_slow.lib
  } else {
    read_liberty $::env(BUILD)/ihp/sram/${macro}_slow_1p08V_125C.lib
  }
}

# The written constraints are read back in an interpreter of their own, in
# which only the commands that give a port its budget do anything.
proc record_delay {mode direction value args} {
  set clock ""
  set side both
  set ports {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -glob -- $word {
      -clock { set clock [string range [lindex $args [incr i]] 6 end] }
      -reference_pin { incr i }
      -max - -min { set side [string range $word 1 end] }
      -* {}
      default { set ports [concat {*}$word] }
    }
  }
  foreach port $ports {
    if {![string match port:* $port]} { error "$mode: set_${direction}_delay on $port" }
    set name [string range $port 5 end]
    foreach bound [expr {$side eq "both" ? {max min} : $side}] {
      dict set ::budgets $name $mode $direction $bound $value
    }
    dict set ::budgets $name $mode clock $clock
  }
}

proc record_crossing {mode args} {
  foreach option {-from -to} {
    set at [lsearch -exact $args $option]
    if {$at < 0} continue
    foreach object [concat {*}[lindex $args $at+1]] {
      if {[string match port:* $object]} {
        dict set ::budgets [string range $object 5 end] $mode crossing 1
      }
    }
  }
}

proc record_clock {mode args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  foreach object [concat {*}[lindex $args end]] {
    dict set ::budgets [string range $object 5 end] $mode source $name
  }
}

set budgets {}
foreach mode $modes {
  read_sdc $::env(PROJECT)/constraints/$level.$mode.sdc
  set written [file tempfile path]
  close $written
  write_sdc -no_timestamp -digits 4 $path

  set reader [interp create -safe]
  $reader eval {
    proc get_ports {names} { lmap name $names { string cat port: $name } }
    proc get_pins {names} { lmap name $names { string cat pin: $name } }
    proc get_clocks {names} { lmap name $names { string cat clock: $name } }
    proc unknown {args} {}
  }
  $reader alias set_input_delay record_delay $mode input
  $reader alias set_output_delay record_delay $mode output
  $reader alias set_max_delay record_crossing $mode
  $reader alias create_clock record_clock $mode
  set channel [open $path]
  $reader eval [read $channel]
  close $channel
  interp delete $reader
  file delete $path

  # read_sdc adds to what is loaded, so each mode starts from no constraints
  sta::clear_sta
}

# pins: edge, layer and centre in dbu, doubled to stay whole
set die [$block getDieArea]
set rows {}
set supplies {}
set nonzero_minimum 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "$name has [llength $pins] pins; the record expects one box for each signal port"
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {[$shape xMin] + [$shape xMax] - 2 * [$die xMin]}]
  set y [expr {[$shape yMin] + [$shape yMax] - 2 * [$die yMin]}]
  if {[$shape yMin] == [$die yMin]} {
    set edge south
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } elseif {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } else {
    error "$name lies inside the die"
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU inout} [$bterm getIoType]]

  # clock and budget in each mode
  set clocks {}
  set cells {}
  foreach mode $modes {
    set budget [expr {[dict exists $budgets $name $mode] ? [dict get $budgets $name $mode] : {}}]
    set kind [dict get {in input out output inout input} $direction]
    if {[dict exists $budget $kind]} {
      lappend clocks [dict get $budget clock]
      set text [format %.3f [dict get $budget $kind max]]
      if {[dict get $budget $kind min] != 0} {
        set nonzero_minimum 1
        append text [format " (min %.3f)" [dict get $budget $kind min]]
      }
    } elseif {[dict exists $budget crossing]} {
      lappend clocks async
      set text crossing
    } else {
      if {[dict exists $budget source]} { lappend clocks [dict get $budget source] }
      set text none
    }
    lappend cells $text
  }
  set clock [expr {[llength $clocks] ? [join [lsort -unique $clocks] ", "] : "none"}]

  set base $name
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  set key [list $edge [[$shape getTechLayer] getName] $direction $clock $cells]
  lappend rows [list $base $index $x $y $key]
}

# Bits of a bus share a row while they agree in everything but position
# and stand at one pitch in index order.
set groups {}
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row base index x y key
  if {[llength $groups]} {
    set last [lindex $groups end]
    lassign $last last_base first_index last_index first_x first_y last_x last_y step last_key
    set next_step [list [expr {$x - $last_x}] [expr {$y - $last_y}]]
    if {$index >= 0 && $base eq $last_base && $index == $last_index + 1 && $key eq $last_key
        && ($step eq "" || $step eq $next_step)} {
      set groups [lreplace $groups end end [list $base $first_index $index $first_x $first_y $x $y $next_step $key]]
      continue
    }
  }
  lappend groups [list $base $index $index $x $y $x $y "" $key]
}

# along each edge: south and north from west to east, west and east from south to north
proc order {group} {
  lassign $group base first_index last_index x y
  set edge [lindex $group end 0]
  set along [expr {$edge in {south north} ? $x : $y}]
  return [list [lsearch {south west north east} $edge] $along]
}
set ordered [lmap group $groups { list {*}[order $group] $group }]
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }]

proc um {doubled} {
  return [format %.3f [expr {[ord::dbu_to_microns $doubled] / 2.0}]]
}
proc position {x y} {
  return "[um $x], [um $y]"
}

set lines {}
foreach group $ordered {
  lassign $group base first_index last_index first_x first_y last_x last_y step key
  lassign $key edge layer direction clock cells
  if {$first_index < 0} {
    set name $base
    set where [position $first_x $first_y]
  } elseif {$first_index == $last_index} {
    set name "$base\[$first_index\]"
    set where [position $first_x $first_y]
  } else {
    set name "$base\[$last_index:$first_index\]"
    set where "[position $first_x $first_y] to [position $last_x $last_y]"
  }
  lappend lines "   * - ``$name``" "     - $edge" "     - $layer" "     - $where" "     - $direction" "     - $clock"
  foreach cell $cells { lappend lines "     - $cell" }
}

# supply straps: layer, count, width, first and last centre, pitch
set supply_lines {}
foreach name [lsort $supplies] {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape getDX] >= [$die dx]} {
        lappend straps [list $layer across [$shape getDY] [expr {[$shape yMin] + [$shape yMax] - 2 * [$die yMin]}]]
      } elseif {[$shape getDY] >= [$die dy]} {
        lappend straps [list $layer along [$shape getDX] [expr {[$shape xMin] + [$shape xMax] - 2 * [$die xMin]}]]
      }
    }
  }
  if {![llength $straps]} {
    error "$name has no strap across the die"
  }
  if {[llength [lsort -unique [lmap strap $straps { lrange $strap 0 2 }]]] != 1} {
    error "$name has straps of more than one layer, direction or width"
  }
  lassign [lindex $straps 0] layer direction width
  set centres [lsort -integer [lmap strap $straps { lindex $strap 3 }]]
  set count [llength $centres]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
  if {[llength $pitches] > 1} {
    error "$name has straps at more than one pitch"
  }
  set pitch none
  if {$count > 1} { set pitch [um $pitches] }
  lappend supply_lines "   * - ``$name``" "     - $layer" \
    "     - [dict get {across {west to east} along {south to north}} $direction]" "     - $count" \
    "     - [format %.3f [ord::dbu_to_microns $width]]" \
    "     - [dict get {across y along x} $direction] [um [lindex $centres 0]] to [um [lindex $centres end]]" \
    "     - $pitch"
}

set title "$level port record"
set source [expr {$run eq "" ? "the routed database" : "the routed database of $run"}]
set die_size [format "%.2f by %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set minimum_rule [expr {$nonzero_minimum ? "A minimum delay other than zero is given beside its budget." : "Every minimum delay is zero."}]
set channel [open $::env(OUT) w]
puts $channel [subst {.. Generated by flow/port_record.tcl (make port-record) from $source. Do not edit by hand.

$title
[string repeat = [string length $title]]

These are the ports of ``$level`` in $source, whose die is
$die_size um. Positions are pin centres in um from the die's south-west
corner. A bus row gives the centres of its lowest and highest bits, and the
bits between them are evenly spaced in index order.

A budget is the maximum input or output delay in ns that
``constraints/$level.MODE.sdc`` gives the port, as read on this database.
It counts from the mean arrival of the port's clock at the level's
registers. $minimum_rule A raw reset that is bounded only as a
crossing (``set_max_delay -ignore_clock_latency``) reads ``crossing``, and
a port with no budget reads ``none``.

Signal ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - Position (um)
     - Dir
     - Clock}]
foreach mode $modes { puts $channel "     - ``$mode`` (ns)" }
puts $channel [join $lines \n]
puts $channel [subst {
Supply ports
------------

Each supply pin is a set of straps that cross the whole die.

.. list-table::
   :header-rows: 1

   * - Port
     - Layer
     - Straps run
     - Straps
     - Width (um)
     - Centres (um)
     - Pitch (um)}]
puts $channel [join $supply_lines \n]
close $channel
