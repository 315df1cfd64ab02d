# make place reads 'check_place: pass' from the log, and nothing else
set block_name $::env(BLOCK)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_place: $message"
}

define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# An object query that finds nothing stops the SDC with an error, so a
# constraint that matches nothing fails the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

set mode $::env(MODE)
set sdc $::env(PROJECT)/constraints/$block_name.$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  fail "$mode: $sdc: $message"
}
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers and loops. An endpoint that
# only a raw reset reaches has no clocked arrival, and the timer lists it
# although a set_max_delay bounds it, so such an endpoint passes when a
# bounded path reaches it.
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 0] {
  set objects [lrange $problem 1 end]
  if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
    set bounded {}
    foreach pin $objects {
      set object [get_pins -quiet $pin]
      if {$object eq ""} { set object [get_ports -quiet $pin] }
      if {$object eq ""} continue
      set paths [find_timing_paths -to $object -path_delay max -group_path_count 1]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} { lappend bounded $pin }
    }
    set objects [lmap pin $objects { expr {$pin in $bounded ? [continue] : $pin} }]
    if {[llength $bounded]} { puts "check_place: $mode: bounded by set_max_delay only: $bounded" }
    if {![llength $objects]} continue
  }
  fail "$mode: [lindex $problem 0] [lrange $objects 0 9]"
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

# supplies: every supply pin on a supply net, and both nets whole
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

# placed timing at the slow corner, for the run record
set report $::env(REPORTS)/place_timing.$mode.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
puts [format "check_place: %s %s wns %.3f tns %.3f" $block_name $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

if {[llength $failures]} {
  puts "check_place: FAIL ([llength $failures] problems)"
  exit 1
}
puts "check_place: pass"
