set project [file normalize [file dirname [info script]]/../..]
set build $project/build
set corners {slow fast}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set out_dir [file normalize [setting OUT_DIR $build/clocks]]

# one level at one corner
if {[info exists ::env(CLOCKS_LEVEL)]} {
  set name $::env(CLOCKS_LEVEL)
  set corner $::env(CLOCKS_CORNER)

  # the kit's SRAM views stop at -55 C, the cells' fast view is at -40 C
  set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $build/ihp/sram/${macro}_$sram_view.lib
  }
  if {$name eq "shuksan_ce"} {
    read_liberty $::env(CLOCKS_VIEWS)/ce_antenna_$corner.lib
  }
  read_db $::env(CLOCKS_ODB)

  # constraints and parasitics, clocks propagated
  set ::clock_tree_built 1
  read_sdc $project/constraints/$name.func.sdc
  if {$::env(CLOCKS_SPEF) eq "estimated"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CLOCKS_SPEF)
  }
  set_propagated_clock [all_clocks]

  # A SPEF of another database leaves drivers unannotated. Those with no
  # net or no load have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$ends == 1} continue
    }
    lappend unannotated $driver
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers unannotated by $::env(CLOCKS_SPEF), first [lrange $unannotated 0 2]"
  }

  # rising-edge arrival at a pin, midway between early and late
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
      error "no clock arrival at [get_full_name $pin] ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
  }

  # sinks by clock: registers, and each macro on its own
  set partitions [lmap instance [get_cells -quiet -filter "ref_name == ce_antenna"] { get_full_name $instance }]
  set sinks [dict create]
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {![llength $clocks]} {
      incr unclocked
      continue
    }
    set group registers
    if {$instance in $partitions} {
      continue
    } elseif {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      set group $instance
    }
    foreach clock $clocks {
      dict lappend sinks [list $clock $group] [arrival $pin]
    }
  }
  if {$unclocked} {
    puts "clocks: note $name $corner: $unclocked register clock pins have no clock"
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  proc row {name corner clock group count low average high reference} {
    puts [format "clocks: result %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f" $name $corner $clock $group \
      $count $low $average $high [expr {$high - $low}] [expr {$average - $reference}]]
  }

  proc summary {name corner clock group values reference} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    row $name $corner $clock $group [llength $values] $low [mean $values] $high $reference
  }

  # one result line per clock and group of sinks
  set means [dict create]
  foreach clock [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]] {
    if {![dict exists $sinks [list $clock registers]]} {
      error "$clock reaches no register"
    }
    dict set means $clock [mean [dict get $sinks [list $clock registers]]]
    dict for {key values} $sinks {
      lassign $key sink_clock group
      if {$sink_clock ne $clock} continue
      summary $name $corner $clock $group $values [dict get $means $clock]
    }
  }

  # clocks without a tree, over the kit's fanout limit of 8 at the port
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
      if {[llength [$net getITerms]] > 8} {
        puts "clocks: note $name: [get_full_name $clock] has no tree, its port drives [llength [$net getITerms]] pins"
      }
    }
  }

  # The latency behind the partition's clock pin counts from the loads of
  # its clock port, which leaves out the SDC's driver on that port. A later
  # set_drive 0 does not take off a set_driving_cell here.
  if {$name eq "ce_antenna"} {
    set net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set port [mean [lmap pin $loads { arrival $pin }]]
    set registers [dict get $sinks [list core_clk registers]]
    puts [format "clocks: latency %d %.3f %.3f %.3f" [llength $registers] [expr {[tcl::mathfunc::min {*}$registers] - $port}] \
      [expr {[mean $registers] - $port}] [expr {[tcl::mathfunc::max {*}$registers] - $port}]]
  }

  # partitions: the clock pin, the registers behind it as measured at the
  # partition level, and the latency that the Liberty view gives
  if {$name eq "shuksan_ce"} {
    lassign $::env(CLOCKS_PARTITION_LATENCY) count low average high
    set channel [open $::env(CLOCKS_VIEWS)/ce_antenna_$corner.lib]
    set view [read $channel]
    close $channel
    set tree {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
      if {[regexp $pattern $view -> value]} {
        lappend tree $value
      }
    }
    if {[llength $tree] != 2} {
      puts "clocks: note $name $corner: the partition view gives no clock tree latency"
    }
    set reference [dict get $means core_clk]
    foreach partition $partitions {
      set pin [arrival [get_pins $partition/core_clk]]
      row $name $corner core_clk $partition/core_clk 1 $pin $pin $pin $reference
      row $name $corner core_clk $partition/registers $count [expr {$pin + $low}] [expr {$pin + $average}] [expr {$pin + $high}] $reference
      if {[llength $tree] == 2} {
        lassign $tree early late
        row $name $corner core_clk $partition/view - [expr {$pin + $early}] [expr {$pin + ($early + $late) / 2}] \
          [expr {$pin + $late}] $reference
      }
    }
  }
  exit
}

# inputs of each level
set failures {}
set notes {}
set kind [setting PARASITICS ""]
set views [file normalize [setting VIEWS_DIR $build/ce_antenna/views]]
foreach {level name} {partition ce_antenna top shuksan_ce} {
  set odb($name) [file normalize [setting [string toupper $level]_ODB $build/$name/results/6_final.odb]]
  if {![file exists $odb($name)]} { lappend failures "$name: $odb($name) is missing" }
  set signoff [file normalize [setting SIGNOFF_DIR $build/signoff]]/$name/parasitics
  set level_kind [setting [string toupper $level]_PARASITICS $kind]
  if {$level_kind eq ""} {
    set level_kind flow
    if {[file exists $signoff/slow_1p08V_125C.spef] && [file exists $signoff/fast_1p32V_m40C.spef]} {
      set level_kind signoff
    }
  }
  foreach corner $corners {
    switch $level_kind {
      signoff { set spef($name,$corner) $signoff/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef }
      flow { set spef($name,$corner) [file dirname $odb($name)]/6_final.spef }
      estimated { set spef($name,$corner) estimated }
      default {
        puts "clocks: PARASITICS must be signoff, flow or estimated, not $level_kind"
        exit 1
      }
    }
  }
  foreach path [lsort -unique [lmap corner $corners { set spef($name,$corner) }]] {
    if {$path ne "estimated" && ![file exists $path]} { lappend failures "$name: $path is missing" }
  }
  puts "clocks: $name database $odb($name)"
  if {$level_kind eq "estimated"} {
    puts "clocks: $name parasitics ESTIMATED from placement, no SPEF read"
    lappend notes "$name: parasitics ESTIMATED from placement, no SPEF read"
  } else {
    puts "clocks: $name parasitics from $level_kind: [lsort -unique [lmap corner $corners { set spef($name,$corner) }]]"
  }
}
foreach corner $corners {
  if {![file exists $views/ce_antenna_$corner.lib]} { lappend failures "$views/ce_antenna_$corner.lib is missing" }
}
if {[llength $failures]} {
  foreach failure $failures { puts "clocks: FAIL $failure" }
  exit 1
}

# one openroad session for each level and corner, the partition first
file mkdir $out_dir
set results {}
foreach corner $corners {
  foreach name {ce_antenna shuksan_ce} {
    set env(CLOCKS_LEVEL) $name
    set env(CLOCKS_CORNER) $corner
    set env(CLOCKS_ODB) $odb($name)
    set env(CLOCKS_SPEF) $spef($name,$corner)
    set env(CLOCKS_VIEWS) $views
    set log $out_dir/$name.$corner.log
    set status [catch {exec openroad -no_init -threads 2 -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$status} {
      set reason [lindex [regexp -all -inline -line {^Error: .*$} $text] end]
      lappend failures "$name $corner: openroad stopped, see $log: $reason"
    }
    set lines [regexp -all -inline -line {^clocks: result .*$} $text]
    if {![llength $lines]} {
      lappend failures "$name $corner: no result lines"
    }
    foreach line $lines {
      set fields [lrange $line 2 end]
      if {[llength $fields] != 10 || ![string is double -strict [lindex $fields end]]} {
        lappend failures "$name $corner: unreadable line: $line"
        continue
      }
      lappend results $fields
    }
    if {[regexp -line {^clocks: latency (\d+) (\S+) (\S+) (\S+)$} $text -> count low average high]} {
      set env(CLOCKS_PARTITION_LATENCY) [list $count $low $average $high]
    }
    lappend notes {*}[lmap line [regexp -all -inline -line {^clocks: note .*$} $text] { string range $line 13 end }]
    if {$name eq "ce_antenna" && ![info exists env(CLOCKS_PARTITION_LATENCY)]} {
      lappend failures "ce_antenna $corner: no register latency for the top"
      break
    }
  }
  unset -nocomplain env(CLOCKS_PARTITION_LATENCY)
}

# summary table
puts ""
puts "clock arrivals in ns, each pin's the midpoint of its early and late arrival"
puts "spread: max less min, the skew among the group"
puts "against: the group's mean less the registers' mean, negative when earlier"
puts "uN/registers: the pin plus the latency behind it at the partition level"
puts "uN/view: the pin plus the view's min and max clock tree path, with their midpoint as mean"
set format "%-10s %-6s %-9s %-40s %6s %7s %7s %7s %7s %8s"
puts [format $format level corner clock sinks count min mean max spread against]
foreach row $results {
  puts [format $format {*}$row]
}
foreach note [lsort -unique $notes] { puts "clocks: note $note" }
if {[llength $failures]} {
  foreach failure $failures { puts "clocks: FAIL $failure" }
  exit 1
}
puts "clocks: done"
