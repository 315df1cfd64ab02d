# Routed-database ECO: slew, capacitance, fanout, setup and hold are
# repaired on extracted parasitics, and the block is routed again on the
# updated guides. A full route moves wires enough to open new misses, so
# the flow runs ECO_ROUNDS rounds.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CE_SDC)
set_propagated_clock [all_clocks]

# The kit's fanout limit, which the Liberty states and repair does not read.
# OpenROAD counts an antenna diode as a load and sign-off does not, so a
# block whose routed repair adds diodes may set a higher limit
# (ECO_FANOUT_LIMIT). R16's repair split 12 nets of eight loads and a diode
# with sg13g2_buf_1 buffers, three of them on its worst path.
set fanout_limit 8
if {[info exists ::env(ECO_FANOUT_LIMIT)]} {
  set fanout_limit $::env(ECO_FANOUT_LIMIT)
}
set_max_fanout $fanout_limit [current_design]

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

# repair_antennas reports success even when it adds no diode, and each pass
# of R14 then routed once more for nothing, so a repair counts only by the
# diodes that it adds.
proc add_antenna_diodes {} {
  set block [ord::get_db_block]
  set before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
  repair_antennas {*}$::antenna_args
  set after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
  utl::info FLW 846 "[expr {$after - $before}] antenna diodes added"
  return [expr {$after > $before}]
}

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

# Sign-off times the slow corner on maximum RC, which its slow SPEF
# writes as the nominal extraction with capacitance 12% higher (C_UNIT
# 1.12 PF). A block may have the repairs read its slow corner the same way
# (ECO_SLOW_CAPACITANCE), since the top's routed repair met setup on the
# nominal extraction where sign-off missed it by 0.349 ns (R13).
proc read_parasitics {rules} {
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set file $spef
    if {$corner eq "slow" && [info exists ::env(ECO_SLOW_CAPACITANCE)]} {
      set channel [open $spef]
      set text [read $channel]
      close $channel
      set file $::env(RESULTS_DIR)/5_2_eco_slow.spef
      set channel [open $file w]
      if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(ECO_SLOW_CAPACITANCE) PF" text]} {
        utl::error FLW 836 "no capacitance unit of 1 pF in $spef"
      }
      puts -nonewline $channel $text
      close $channel
    }
    read_spef -corner $corner $file
  }
}

# Timing repair removes port buffers, and the scan stitch joins chains to
# their ports directly. Each output port driven by other than a buffer,
# and each input port that reaches other than buffers and delay cells,
# a flop included, gets a buffer of its own. An input's antenna diode
# stays on the port's net, beside the pin. Counted as logic and moved
# behind a new buffer, it left the partition's input nets without a diode,
# and 28 of the 29 gates that the stricter antenna reading failed at the
# top were these buffers (R13).
proc buffer_ports {tag} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set logic 0
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} continue
      lappend loads $iterm
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
        set logic 1
      }
    }
    regsub -all {[][]} [$bterm getName] _ port
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
      if {$driver eq "" || [string match sg13g2_buf_* [$driver getName]]} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer_${tag}_$port -net_name port_net_${tag}_$port
    } elseif {[$bterm getIoType] eq "INPUT" && [$net getSigType] ne "CLOCK"} {
      if {!$logic} continue
      set loads [lmap iterm $loads {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -buffer_name port_buffer_${tag}_$port -net_name port_net_${tag}_$port
    }
  }
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  read_parasitics $rules
  utl::info FLW 815 "ECO round $round"
  report_worst_slack -max
  report_worst_slack -min

  set incremental [expr {![info exists ::env(ECO_GLOBAL_ROUTE_ARGS)]}]
  if {$incremental} {
    global_route -start_incremental
  }
  repair_timing_helper -setup
  repair_timing_helper -hold

  buffer_ports $round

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
  if {[add_antenna_diodes]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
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
# nets over at sign-off, so each pass ends with an antenna repair. R13's
# third pass still added diodes and left one net over, so up to five
# passes run until one finds nothing to do. R14's router kept the same
# two nets at the die's edge through all five, about 7 minutes each, so
# the passes also end when a route of their own leaves the same nets.
proc route_violations {route_args} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set last {}
  for {set pass 1} {$pass <= 5} {incr pass} {
    set nets [violating_nets $report]
    if {[llength $nets] && $nets eq $last} {
      utl::info FLW 848 "[llength $nets] nets keep their violations after a route of their own"
      break
    }
    set last $nets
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
    if {[add_antenna_diodes]} {
      detailed_route -output_drc $report -verbose 1 {*}$route_args
    } elseif {![llength $nets]} {
      break
    }
  }
}

# pins over the slew or capacitance limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Macro inputs carry the tightest slew limits, 0.595 ns at the coefficient
# tables' pins. The electrical repair keeps SLEW_MARGIN from every limit.
# Its fallback below, for what the repair leaves where it stops, puts
# repeaters on the nets of the macro inputs inside that margin as well.
# R18's fallback acted only on pins over the limit, and its route then
# left two table inputs at 0.697 ns at sign-off.
proc macro_margin_pins {} {
  set block [ord::get_db_block]
  set factor [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lappend nets [$net getName]
    }
  }
  # a net with no slew limit on any pin gets an empty report
  set pins {}
  foreach name [lsort -unique $nets] {
    sta::redirect_string_begin
    report_check_types -max_slew -net [get_nets $name] -verbose -digits 4
    set report [sta::redirect_string_end]
    if {[string trim $report] eq ""} continue
    if {![regexp {Pin (\S+) [^\n]*\n\s*max slew\s+(\S+)\s+slew\s+(\S+)} $report -> pin limit slew]} {
      utl::error FLW 864 "no slew check of net $name: $report"
    }
    if {$slew > $factor * $limit} {
      lappend pins $pin
    }
  }
  return $pins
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
  # Wires that the reroute moves can open misses again, as R14's did (a
  # path at -0.043 ns before the repair ended at -0.174 ns at sign-off). A
  # block may give the routed repair further passes (ECO_FINAL_PASSES),
  # each on a new extraction, which stop once the route meets setup, hold,
  # slew and capacitance.
  set passes [expr {[info exists ::env(ECO_FINAL_PASSES)] ? $::env(ECO_FINAL_PASSES) : 1}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # The repairs estimate the nets that they change from the placement. On
    # global routes they stopped on a net whose route no longer reached all
    # its pins (RSZ-0074, in trials on R13's routed database).
    estimate_parasitics -placement
    read_parasitics $rules
    utl::info FLW 824 "final repair, pass $pass"
    report_worst_slack -max
    report_worst_slack -min
    if {($pass > 1 || [info exists ::env(ECO_CHECK_FIRST)]) && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && ![llength [electrical_violators]]} {
      utl::info FLW 847 "the route meets setup, hold, slew and capacitance"
      if {$pass == 1} {
        set ::route_untouched 1
      }
      break
    }

    # The routed database is kept before the repair, so that a repair that
    # stops can be run again without the route.
    if {$pass == 1} {
      write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
    }

    # A block that routes every net again after its repair
    # (ECO_FINAL_FULL_ROUTE) takes its antenna diodes here, before that
    # route, rather than after its first route with two routes of their own.
    # The diodes change the netlist, and the repairs refuse parasitics read
    # before that (EST-0104), so the block is extracted again.
    set full_route [expr {[info exists ::env(ECO_FINAL_FULL_ROUTE)] && $::env(ECO_FINAL_FULL_ROUTE)}]
    if {$full_route && [add_antenna_diodes]} {
      estimate_parasitics -placement
      read_parasitics $rules
    }

    # The hold repair before routing sees clock arrivals estimated from
    # global routes, and on R19's top it put u_ant1's clock 1.6 ns later
    # at the fast corner than the extraction did, on a clock net that
    # the global router had sent round a partition. Its chains of up to
    # eight delay cells then missed setup on the extraction. A block may
    # make hold cells on paths within the setup margin into plain buffers,
    # as far as the hold slack at each cell's output, less the hold margin,
    # allows (ECO_HOLD_CELL_RELEASE). Hold repair below puts back what is
    # short. The cells stay, so that no net changes its pins: removing 609
    # of them on R19's route gave the global router as many new nets, and
    # the detailed route kept 2,818 TopMetal1 shorts over the partitions.
    set released {}
    if {[info exists ::env(ECO_FINAL_TIMING)] && $::env(ECO_FINAL_TIMING) &&
        [info exists ::env(ECO_HOLD_CELL_RELEASE)] && $::env(ECO_HOLD_CELL_RELEASE)} {
      set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]

      # The paths are read first, since the pin properties below
      # recompute timing, which frees the paths (a crash in trials).
      set candidates {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::env(SETUP_SLACK_MARGIN)] {
        set names {}
        foreach pin [[$path_end path] pins] {
          if {[regexp {^(hold[0-9]+)/X$} [get_full_name $pin] -> name] && $name ni $names} {
            lappend names $name
          }
        }
        if {[llength $names]} {
          lappend candidates $names
        }
      }

      # each cell's delay at the fast and the slow corner
      set plans {}
      foreach names $candidates {
        set budget 1e9
        set delays {}
        foreach name $names {
          set output [get_pins $name/X]
          set input [get_pins $name/A]
          set budget [expr {min($budget, [get_property $output slack_min])}]
          set fast [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                              [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
          set slow [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
                              [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
          lappend delays [list $name $fast $slow]
        }
        lappend plans [list [expr {$budget - $margin}] $delays]
      }

      # slowest cells first, each path's budget less what other paths
      # already took out of it
      set chosen [dict create]
      foreach plan $plans {
        lassign $plan budget delays
        foreach entry $delays {
          if {[dict exists $chosen [lindex $entry 0]]} {
            set budget [expr {$budget - [lindex $entry 1]}]
          }
        }
        foreach entry [lsort -real -decreasing -index 2 $delays] {
          lassign $entry name fast slow
          if {[dict exists $chosen $name] || $fast > $budget} continue
          set budget [expr {$budget - $fast}]
          dict set chosen $name 1
        }
      }

      set released [dict keys $chosen]
      utl::info FLW 865 "[llength $released] hold cells to become buffers, on [llength $candidates] paths within the setup margin"
    }

    set units [$block getDbUnitsPerMicron]
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins {}
    foreach net [$block getNets] {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # A delay cell becomes an sg13g2_buf_2, which fits in its place, and
    # an sg13g2_buf_1 an sg13g2_buf_4, since R19's chains ended in buf_1
    # cells driving the long wires to the partitions' pins. The swap comes
    # before the incremental global route opens, which would route the
    # cells' nets again, and the cells are legalized below with the other
    # changed cells.
    set plain [[ord::get_db] findMaster sg13g2_buf_2]
    set strong [[ord::get_db] findMaster sg13g2_buf_4]
    foreach name $released {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate* $master]} {
        $inst swapMaster $plain
      } elseif {$master eq "sg13g2_buf_1"} {
        $inst swapMaster $strong
      }
    }

    # the repairs refuse parasitics read before a swap (EST-0104)
    if {[llength $released]} {
      estimate_parasitics -placement
      read_parasitics $rules
    }

    global_route -start_incremental

    if {[info exists ::env(ECO_FINAL_TIMING)] && $::env(ECO_FINAL_TIMING)} {
      # every failing endpoint
      set ::env(TNS_END_PERCENT) 100
      repair_timing_helper -setup

      # Timing repair cannot buffer on a routed database (RSZ-0074, no global
      # route of the net), and R13's worst path ended in an sg13g2_xnor2_1
      # driving 0.1 pF at 1.3 ns of slew. A block may have each gate on a
      # path still failing whose output slew exceeds ECO_REPEATER_SLEW get
      # an sg13g2_buf_8 beside it that drives the gate's loads.
      if {[info exists ::env(ECO_REPEATER_SLEW)]} {
        set drivers {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                            -slack_max $::env(SETUP_SLACK_MARGIN)] {
          foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::env(ECO_REPEATER_SLEW)} {
              lappend drivers [get_full_name $pin]
            }
          }
        }
        set repeaters 0
        foreach name [lsort -unique $drivers] {
          set pin [get_pins $name]
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set net [get_nets -of_objects $pin]
          if {[[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16} || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
          lassign [$inst getLocation] x y
          incr repeaters
          insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_repeater_${pass}_$repeaters -net_name eco_repeater_net_${pass}_$repeaters
        }
        utl::info FLW 838 "$repeaters repeaters on failing paths"
        if {$repeaters} {
          repair_timing_helper -setup
        }
      }
      repair_timing_helper -hold

      # Hold repair leaves endpoints fed straight from a partition's output
      # pin, which it does not buffer (RSZ-0064, 0.298 ns at near_cir_valid[1]
      # in R14's global-route stage). Each such endpoint whose setup slack
      # allows it gets a delay cell at its pin, for up to four rounds.
      set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
      set delays 0
      for {set round 1} {$round <= 4} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
          lappend endpoints [get_full_name [lindex [[$path_end path] pins] 0]]
        }
        set added 0
        foreach name [lsort -unique $endpoints] {
          set pin [get_pins -quiet $name]
          if {![llength $pin]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[[$inst getMaster] getType] ne "CORE" || [get_property $pin slack_max] < 1.0} {
            utl::warn FLW 844 "no delay cell at $name"
            continue
          }
          lassign [$inst getLocation] x y
          incr delays
          incr added
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_hold_${pass}_$delays -net_name eco_hold_net_${pass}_$delays
        }
        if {!$added} break
      }
      utl::info FLW 845 "$delays delay cells at hold endpoints"
    }

    # a port buffer of each pass names its pass after the first
    buffer_ports [expr {$pass == 1 ? "final" : "final$pass"}]

    # OpenROAD's electrical repair stopped on a scan-enable net of the top
    # that it had just split (ODB-1200, a load no longer on the net, R13),
    # and left a half-split net over the capacitance limit. The scan-enable
    # nets, repaired at every stage before routing, are held here. Should
    # the repair stop for another cause, the flow goes on with the changes
    # that it made before, and sign-off judges the result.
    set scan_enable {}
    foreach net [$block getNets] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [$iterm isInputSignal]} {
          lappend scan_enable $net
          $net setDoNotTouch 1
          break
        }
      }
    }
    utl::info FLW 837 "[llength $scan_enable] scan-enable nets held in the electrical repair"

    # The repair also stops on a net whose global route no longer reaches all
    # its pins (RSZ-0074). Each such net is held, and the repair starts
    # again, at about 5 seconds a restart. A trial on R13's routed database
    # met over 200 such nets, so after 20 restarts the drivers of the nets
    # still over a limit get repeaters instead.
    set held_nets $scan_enable
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {repair_design_helper} message]
      set log [utl::teeStringEnd]
      if {!$failed} break
      if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $log -> name] || $attempt == 20} {
        utl::warn FLW 835 "electrical repair stopped: $message"
        break
      }
      set net [sta::sta_to_db_net [get_nets $name]]
      $net setDoNotTouch 1
      lappend held_nets $net
      utl::warn FLW 839 "electrical repair holds $name, whose global route misses some of its pins"
    }
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    if {[info exists ::env(ECO_REPEATER_SLEW)]} {
      set drivers {}
      foreach name [lsort -unique [concat [electrical_violators] [macro_margin_pins]]] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          utl::warn FLW 841 "no repeater for $name, which is not a cell's pin"
          continue
        }
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {[get_property $load direction] eq "output"} {
            lappend drivers [get_full_name $load]
          }
        }
      }
      set electrical 0
      foreach name [lsort -unique $drivers] {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
          utl::warn FLW 842 "no repeater for the net of $name"
          continue
        }
        lassign [$inst getLocation] x y
        incr electrical
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_electrical_${pass}_$electrical -net_name eco_electrical_net_${pass}_$electrical
      }
      utl::info FLW 843 "$electrical repeaters on nets over the slew or capacitance limit or near a macro's slew limit"
    }

    # The electrical repair comes after the timing repair, and in R16 it put
    # an sg13g2_buf_1 of 0.69 ns on a path that the timing repair had just
    # met, so setup is repaired once more by sizing.
    if {[info exists ::env(ECO_FINAL_TIMING)] && $::env(ECO_FINAL_TIMING)} {
      repair_timing_helper -setup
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

    # Routing only the changed nets among fixed wires did not converge on the
    # top. R15's reroute of 414 nets stalled at 105 violations, TopMetal1
    # shorts over the partitions where only that layer is free, and each
    # later route added more. Its first route of every net ended with 2. A
    # full route keeps every unchanged net's global route as its guide.
    if {$full_route} {
      set nets {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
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
    if {[add_antenna_diodes]} {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$route_args
    }
    route_violations $route_args
  }
} else {
  route_violations $route_args
}

# The routed database is written next, without a further extraction, which
# would drop the router's minimum-area patches.
