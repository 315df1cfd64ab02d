# Routed-database ECO: slew, capacitance, fanout, setup and hold are
# repaired on extracted parasitics, and the block is routed again on the
# updated guides. A full route moves wires enough to open new misses, so
# the flow runs ECO_ROUNDS rounds.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CE_SDC)
set_propagated_clock [all_clocks]

# the kit's fanout limit, which the Liberty states and repair does not read
set_max_fanout 8 [current_design]

# Every cell is placed and routed again below, so sizing need not keep the
# footprint. Each block gives its own repair moves (ECO_SETUP_MOVES).
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_MOVES)

# The extraction here uses the nominal rules, while sign-off times the slow
# corner on rules about 11% higher, and each route moves wires again. Setup,
# slew and capacitance are therefore repaired with margins, the setup
# margin given by each block (ECO_SETUP_MARGIN).
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

# The route stage does not pass HOLD_SLACK_MARGIN on, so hold was repaired
# to zero on the flow's extraction and missed by 0.020 ns at sign-off (R12).
# A block may give the routed repair a hold margin (ECO_HOLD_MARGIN).
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
}

# The kit's deck read two of the partition's gates at 202.8 against 200
# where check_antennas passed them (R11p), so the repairs here count from
# nine tenths of the limit.
set ::antenna_args {-ratio_margin 10}

# The route stage does not keep the platform's extraction rules in its
# environment.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X

# A block may end the router's iterations early (DETAILED_ROUTE_END_ITERATION),
# as in its detailed routing stage.
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
  }
  utl::info FLW 815 "ECO round $round"
  report_worst_slack -max
  report_worst_slack -min

  set incremental [expr {![info exists ::env(ECO_GLOBAL_ROUTE_ARGS)]}]
  if {$incremental} {
    global_route -start_incremental
  }
  repair_timing_helper -setup
  repair_timing_helper -hold

  # Timing repair removes port buffers, and the scan stitch joins chains to
  # their ports directly. Each output port driven by other than a buffer,
  # and each input port that reaches other than buffers and delay cells,
  # a flop included, gets a buffer of its own.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
        set logic 1
      }
    }
    regsub -all {[][]} [$bterm getName] _ tag
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
      if {$driver eq "" || [string match sg13g2_buf_* [$driver getName]]} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer_${round}_$tag -net_name port_net_${round}_$tag
    } elseif {[$bterm getIoType] eq "INPUT" && [$net getSigType] ne "CLOCK"} {
      if {!$logic} continue
      set loads [lmap iterm [$net getITerms] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -buffer_name port_buffer_${round}_$tag -net_name port_net_${round}_$tag
    }
  }

  # electrical repair last, over what timing repair added
  repair_design_helper
  detailed_placement
  global_connect

  # Every signal wire is removed and routed again from the updated guides.
  # Removing only the nets whose pins changed left wires that the router
  # rejects as non-orthogonal (DRT-1010).
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # A block whose incremental route overflows (the top) routes afresh with
  # iterations of its own.
  if {$incremental} {
    global_route -end_incremental
  } else {
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  if {!$incremental} {
    grt::set_allow_congestion 1
  }
  if {[repair_antennas {*}$::antenna_args]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  }
}

# The last round's route moves wires again, and in trials it left a pin or
# two up to 2% over the slew or capacitance limit at sign-off (R10). A
# block may repair slew and capacitance once more on the final route
# (ECO_FINAL_REPAIR), and setup and hold as well (ECO_FINAL_TIMING). Only
# the cells that this repair adds or resizes move, and only the nets whose
# pins changed or moved are routed again. A block without full rounds
# (the top, whose full route takes half an hour) gets its routed repair
# this way.
if {[info exists ::env(ECO_FINAL_REPAIR)] && $::env(ECO_FINAL_REPAIR)} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
  }
  utl::info FLW 824 "final repair"
  report_worst_slack -max
  report_worst_slack -min

  # The routed database is kept before the repair, so that a repair that
  # stops can be run again without the route.
  write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  global_route -start_incremental
  if {[info exists ::env(ECO_FINAL_TIMING)] && $::env(ECO_FINAL_TIMING)} {
    repair_timing_helper -setup
    repair_timing_helper -hold
  }

  # OpenROAD's electrical repair stopped on a scan-enable net of the top
  # that it had just split (ODB-1200, a load no longer on the net, R13),
  # and the stage lost its routed database. The flow now goes on with the
  # changes that the repair made before it stopped, and sign-off judges
  # the result.
  if {[catch {repair_design_helper} message]} {
    utl::warn FLW 835 "electrical repair stopped: $message"
  }

  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  utl::info FLW 825 "[llength $changed] cells added or resized"
  if {[llength $changed]} {
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Timing repair also removes buffers, which joins two nets into one
  # whose old wire reaches only part of its pins, so every net whose pins
  # changed is routed again along with the nets of moved cells.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  utl::info FLW 831 "[llength $nets] nets routed again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$route_args
  if {[repair_antennas {*}$::antenna_args]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$route_args
  }
}

# Nets that the detailed router left with violations are routed again from
# fresh guides. On the top it kept 18 shorts between TopMetal1 wires and
# the partitions' supply straps through its last 40 iterations (R09).
proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 821 "a violation names the unknown net $name"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# These reroutes can break antenna rules again, and R12's last two left 8
# nets over at sign-off, so each pass ends with an antenna repair.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  set nets [violating_nets $report]
  if {[llength $nets]} {
    utl::info FLW 822 "routing [llength $nets] nets with violations again"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $report -verbose 1 {*}$route_args
  }
  if {[repair_antennas {*}$::antenna_args]} {
    detailed_route -output_drc $report -verbose 1 {*}$route_args
  } elseif {![llength $nets]} {
    break
  }
}

# The routed database is written next, without a further extraction, which
# would drop the router's minimum-area patches.
