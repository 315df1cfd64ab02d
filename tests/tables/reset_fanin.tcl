# usage: ODB=<database> openroad -exit -no_init tests/tables/reset_fanin.tcl,
# with BUILD naming the folder of the views when it is not build/
set project [file normalize [file dirname [info script]]/../..]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project/build"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist

# views and database
set libraries [list \
  $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $build/ihp/sram/${table_master}_slow_1p08V_125C.lib \
  $build/ce_antenna/views/ce_antenna_slow.lib]
if {[catch {
  foreach library $libraries { read_liberty $library }
  read_db $::env(ODB)
} message]} {
  puts "reset_fanin: fail, $message"
  exit 1
}

# table macros
set tables [get_cells -quiet -hierarchical -filter "ref_name == $table_master"]
if {![llength $tables]} {
  puts "reset_fanin: fail, no $table_master in $::env(ODB)"
  exit 1
}

# A cell counts as combinational when every output has a function of its
# inputs alone. Clock gates, bus holders and cells without a view do not.
set combinational [dict create]
foreach lib_cell [get_lib_cells */*] {
  set outputs 0
  set stateless 1
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    set direction [get_property $lib_pin direction]
    if {$direction in {internal bidirect}} { set stateless 0 }
    if {$direction in {output tristate}} {
      incr outputs
      if {[$lib_pin function] eq ""} { set stateless 0 }
    }
  }
  if {$outputs && $stateless} { dict set combinational [get_name $lib_cell] 1 }
}

# registers and their asynchronous pins
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] {}
}
foreach pin [all_registers -async_pins] {
  dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
}

# fan-in of one pin, through combinational cells to registers, ports and
# macro outputs
proc fanin {sink} {
  global combinational registers
  set found {}
  set seen [dict create]
  set pending [list $sink]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend found undriven [get_full_name $pin]
      continue
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    foreach port $ports {
      lappend found port [get_full_name $port]
    }
    set drivers {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] in {output tristate bidirect}} { lappend drivers $other }
    }
    if {![llength $ports] && ![llength $drivers]} {
      lappend found undriven [get_full_name $net]
    }
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
      if {[dict exists $registers $name]} {
        lappend found register $name
      } elseif {[dict exists $combinational [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
      } else {
        lappend found unclassified "$name [get_property $cell ref_name]"
      }
    }
  }
  return $found
}

# walk every table input but the clocks
set pins 0
set reached [dict create]
set offending [dict create]
set problems 0
foreach table $tables {
  foreach pin [get_pins -of_objects $table -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    incr pins
    foreach {kind object} [fanin $pin] {
      if {$kind eq "port"} continue
      if {$kind ne "register"} {
        puts "reset_fanin: [get_full_name $pin] $kind $object"
        incr problems
        continue
      }
      if {[dict exists $reached $object]} continue
      dict set reached $object 1

      # A reset or set pin counts as tied when the timer's constant
      # propagation gives it a fixed value, as a tie cell or a constant net
      # does. Any other reset can change the register in mid-cycle.
      set resets {}
      foreach async_pin [dict get $registers $object] {
        if {[sta::pin_sim_logic_value $async_pin] in {0 1}} continue
        set net [get_nets -quiet -of_objects $async_pin]
        if {$net eq ""} {
          lappend resets "[get_property $async_pin lib_pin_name] unconnected"
          continue
        }
        set sources {}
        foreach {source_kind source} [fanin $async_pin] {
          if {$source_kind in {register port}} { lappend sources $source }
        }
        lappend resets "[get_property $async_pin lib_pin_name] [get_full_name $net] from [join [lsort -unique $sources] { }]"
      }
      if {[llength $resets]} {
        dict set offending $object 1
        puts "reset_fanin: [get_full_name $pin] $object [join $resets {, }]"
      }
    }
  }
}

# result
puts "reset_fanin: [llength $tables] tables, $pins pins, [dict size $reached] registers in the fan-in"
if {$problems} {
  puts "reset_fanin: fail [dict size $offending] registers, $problems cells or nets not classified"
  exit 1
}
if {![dict size $reached]} {
  puts "reset_fanin: fail, no register in the fan-in"
  exit 1
}
if {[dict size $offending]} {
  puts "reset_fanin: fail [dict size $offending] registers"
  exit 1
}
puts "reset_fanin: pass"
