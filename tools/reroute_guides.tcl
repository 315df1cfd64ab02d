# Run by ORFS as RUN_SCRIPT in a copy of the top's build holding
# 5_2_route_unrepaired.odb, with PROBE_ALLOW 0 or 1. The routed repair's
# first pass runs as in the route stage, and the run ends at the reroute's
# global route with a count of its TopMetal1 guides over the partitions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
if {$::env(PROBE_ALLOW) == 1} {
  grt::set_allow_congestion 1
}

# stop at the first detailed route and report the reroute's guides
proc detailed_route {args} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ce_antenna"} {
      lappend boxes [$inst getBBox]
    }
  }
  set over 0
  set nets 0
  foreach name $::probe_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr nets
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "TopMetal1"} continue
      set box [$guide getBox]
      foreach partition $boxes {
        if {[$box xMin] < [$partition xMax] && [$box xMax] > [$partition xMin] && [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
          incr over
          break
        }
      }
    }
  }
  puts "probe: allow $::env(PROBE_ALLOW), $nets rerouted nets, $over TopMetal1 guide boxes over a partition"
  error "probe ends before the detailed route"
}
rename global_route global_route_tool
proc global_route {args} {
  if {"-end_incremental" in $args} {
    set ::probe_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend ::probe_nets [$net getName]
      }
    }
    puts "probe: [llength $::probe_nets] nets without wires"
  }
  global_route_tool {*}$args
}
set ::env(ECO_FINAL_PASSES) 1
source $::env(PROJECT)/flow/eco.tcl
