set project [file normalize [file dirname [info script]]/../..]
set build $project/build
set corners {slow fast}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set out_dir [file normalize [setting OUT_DIR $build/flat_timing]]
set modes [setting MODES {func shift capture}]

# netlist and placement-estimated SPEF of one database, under openroad
if {[info commands ::ord::get_db] ne "" && [info exists ::env(FLAT_ESTIMATE_ODB)]} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_db $::env(FLAT_ESTIMATE_ODB)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_OUT).spef
  write_verilog $::env(FLAT_ESTIMATE_OUT).v
  exit
}

# The top's SDC counts its port budgets from the register nearest the mean
# clock arrival. Read flat, that mean would take in the partitions'
# registers and move every budget, so the register is found as the top's
# own timing finds it, on the top's database with the partitions' views,
# and named in the flat session's constraints.
if {[info commands ::ord::get_db] ne "" && [info exists ::env(FLAT_REFERENCE_MODE)]} {
  set mode $::env(FLAT_REFERENCE_MODE)
  set corner $::env(FLAT_CORNER)
  set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $build/ihp/sram/${macro}_$sram_view.lib
  }
  read_liberty $::env(FLAT_PARTITION_VIEWS)/ce_antenna_$corner.lib
  read_db $::env(FLAT_REFERENCE_ODB)
  read_spef $::env(FLAT_TOP_SPEF_$corner)
  set ::clock_tree_built 1
  read_sdc $project/constraints/shuksan_ce.$mode.sdc
  set_propagated_clock [all_clocks]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "flat_timing: reference $clock $pin"
  }
  exit
}

# one mode and one corner
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set report $out_dir/$mode.$corner.rpt
  set problems {}
  proc finish {} {
    global mode corner problems
    foreach problem $problems { puts "flat_timing: problem $mode $corner: $problem" }
    exit [expr {[llength $problems] > 0}]
  }

  # The kit's SRAM views stop at -55 C, so the fast corner pairs that view
  # with the cells' -40 C view, as the flow does.
  set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $build/ihp/sram/${macro}_$sram_view.lib
  }

  # link flat, the partition's netlist once for its four instances
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  sta::redirect_string_begin
  set linked [link_design -no_black_boxes shuksan_ce]
  set messages [sta::redirect_string_end]
  set unlinked [regexp -all -line {not found for instance} $messages]
  puts -nonewline $messages
  if {!$linked || $unlinked} {
    lappend problems "$unlinked unlinked cells, link [expr {$linked ? "done" : "failed"}]"
    puts "flat_timing: summary mode $mode corner $corner unlinked $unlinked"
    finish
  }
  set partitions [get_cells -filter "ref_name == ce_antenna"]
  set partition_names [lmap instance $partitions { get_full_name $instance }]
  if {[llength $partitions] != 4} {
    lappend problems "[llength $partitions] instances of ce_antenna, not 4"
  }

  # The top's SPEF goes first. A partition's SPEF read after it joins each
  # boundary net to the top's part of the net, while in the other order
  # the top's network replaces the partition's part.
  read_spef $::env(FLAT_TOP_SPEF_$corner)
  foreach name $partition_names {
    read_spef -path $name $::env(FLAT_PARTITION_SPEF_$corner)
  }

  # unannotated drivers, fully or in part
  # A driver with no net (the tree's dummy loads) or no load (the write
  # ports' unused read data) has nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "full" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "full"} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ne ""} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends == 1} continue
      }
    }
    lappend unannotated $name
  }
  if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] unannotated drivers, first [lrange $unannotated 0 4]"
  }

  # trees built, with no root over the kit's fanout limit of 8
  set untreed {}
  foreach net [list core_clk ring_clk {*}[lmap name $partition_names { string cat $name/core_clk }]] {
    set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $loads] > 8} { lappend untreed $net }
  }
  set clocks [expr {[llength $untreed] ? "ideal" : "propagated"}]

  # constraints of the mode, with the port budgets on the built tree
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  set channel [open $project/constraints/shuksan_ce.$mode.sdc]
  set constraints [read $channel]
  close $channel
  if {$clocks eq "propagated"} {
    foreach clock [regexp -all -inline {\[at_mean_arrival \S+\]} $constraints] {
      set name [string range [lindex $clock 1] 0 end-1]
      if {![dict exists $::env(FLAT_REFERENCES) $name]} {
        lappend problems "the top's timing names no reference register for $name"
        finish
      }
      set words "\[list -clock $name -reference_pin \[get_pins {[dict get $::env(FLAT_REFERENCES) $name]}\]\]"
      set constraints [string map [list $clock $words] $constraints]
    }
  }
  set sdc $out_dir/$mode.$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $constraints
  close $channel
  read_sdc $sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  proc worst {direction args} {
    set paths [find_timing_paths {*}$args -path_delay $direction -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
  }

  # partition pins, the clock pin aside
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $partitions] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [file tail [get_full_name $pin]] ne "core_clk"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  proc pins_of {pins instance} {
    return [lmap pin $pins { expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]} }]
  }
  proc heading {text} {
    set channel [open $::report a]
    puts $channel "\n$text\n"
    close $channel
  }

  # report header
  set channel [open $report w]
  puts $channel "flat timing of shuksan_ce, mode $mode, corner $corner"
  puts $channel "partition netlist $::env(FLAT_PARTITION_NETLIST)"
  puts $channel "top netlist $::env(FLAT_TOP_NETLIST)"
  puts $channel "parasitics $::env(FLAT_PARASITICS): $::env(FLAT_TOP_SPEF_$corner),\
    $::env(FLAT_PARTITION_SPEF_$corner) for [join $partition_names {, }]"
  puts $channel "clocks $clocks[expr {[llength $untreed] ? ", no tree on [join $untreed {, }]" : ""}]"
  close $channel

  # worst slacks
  set figures [dict create]
  foreach {key direction pins} [list into_setup max $inputs into_hold min $inputs out_setup max $outputs out_hold min $outputs] {
    dict set figures $key [worst $direction -through $pins]
    if {[dict get $figures $key] eq ""} {
      lappend problems "no $key path through the partition boundary"
    }
  }
  dict set figures setup [worst max]
  dict set figures hold [worst min]

  # boundary paths, into and out of the partitions
  foreach {title pins} [list "into the partitions" $inputs "out of the partitions" $outputs] {
    foreach direction {max min} {
      heading "worst $direction path $title"
      report_checks -through $pins -path_delay $direction -sort_by_slack -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  foreach name $partition_names {
    foreach {title pins} [list into [pins_of $inputs $name] "out of" [pins_of $outputs $name]] {
      foreach direction {max min} {
        heading "$direction paths $title $name"
        report_checks -through $pins -path_delay $direction -group_path_count 5 -format end -digits 3 >> $report
      }
    }
  }

  # worst paths overall, one for each group, then the endpoints
  foreach direction {max min} {
    heading "worst $direction paths of each group"
    report_checks -path_delay $direction -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay $direction -group_path_count 20 -format end -digits 3 >> $report
  }

  # summary line
  foreach key {setup hold into_setup into_hold out_setup out_hold} {
    set value [dict get $figures $key]
    if {$value ne "" && $value < 0} { lappend problems "$key slack $value ns" }
  }
  set line "flat_timing: summary mode $mode corner $corner unlinked 0 unannotated [llength $unannotated] clocks $clocks"
  dict for {key value} $figures {
    append line " $key [if {$value eq ""} { string cat none } else { format %.3f $value }]"
  }
  puts $line
  finish
}

# inputs of each level: the sign-off run's layout, else the flow's results
set levels {partition ce_antenna top shuksan_ce}
set source [setting SOURCE ""]
set failures {}
foreach {level name} $levels {
  set work [file normalize [setting [string toupper $level]_DIR $build/$name]]
  set signoff [setting SIGNOFF_DIR $build/signoff]/$name
  set kind [setting [string toupper $level]_SOURCE $source]
  if {$kind eq ""} {
    set kind flow
    if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/slow_1p08V_125C.spef]
        && [file exists $signoff/parasitics/fast_1p32V_m40C.spef]} {
      set kind signoff
    }
  }
  switch $kind {
    signoff {
      set netlist $signoff/layout/final.v
      foreach corner $corners {
        set spef($level,$corner) $signoff/parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
      }
      set parasitics($level) "extracted by sign-off, one set per corner"
    }
    flow {
      set netlist $work/results/6_final.v
      foreach corner $corners { set spef($level,$corner) $work/results/6_final.spef }
      set parasitics($level) "extracted by the flow, one set for both corners"
    }
    estimated {
      set odb [file normalize [setting [string toupper $level]_ODB $work/results/3_place.odb]]
      if {![file exists $odb]} {
        lappend failures "$level: $odb is missing"
        continue
      }
      file mkdir $out_dir
      set netlist $out_dir/$name.estimated.v
      foreach corner $corners { set spef($level,$corner) $out_dir/$name.estimated.spef }
      set parasitics($level) "ESTIMATED from placement of $odb, no SPEF read"
      set env(FLAT_ESTIMATE_ODB) $odb
      set env(FLAT_ESTIMATE_OUT) $out_dir/$name.estimated
      if {[catch {exec openroad -no_init -threads 2 -exit [info script] > $out_dir/$name.estimated.log 2>@1}]} {
        lappend failures "$level: estimating parasitics failed, see $out_dir/$name.estimated.log"
        continue
      }
    }
    default {
      puts "flat_timing: SOURCE must be signoff, flow or estimated, not $kind"
      exit 1
    }
  }
  set netlists($level) $netlist
  puts "flat_timing: $level $name from $kind: netlist $netlist"
  foreach corner $corners {
    puts "flat_timing: $level $name $corner parasitics $spef($level,$corner)"
  }
  puts "flat_timing: $level $name parasitics $parasitics($level)"
  foreach path [lsort -unique [list $netlist {*}[lmap corner $corners { set spef($level,$corner) }]]] {
    if {![file exists $path]} { lappend failures "$level: $path is missing" }
  }
}

# the top's database and the partition's views for the reference registers
set env(FLAT_REFERENCE_ODB) [file normalize [setting TOP_ODB $build/shuksan_ce/results/6_final.odb]]
set env(FLAT_PARTITION_VIEWS) [file normalize [setting PARTITION_VIEWS $build/ce_antenna/views]]
foreach path [list $env(FLAT_REFERENCE_ODB) {*}[lmap corner $corners { string cat $env(FLAT_PARTITION_VIEWS)/ce_antenna_$corner.lib }]] {
  if {![file exists $path]} { lappend failures "$path is missing" }
}

# Liberty views of both corners
set views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend views $build/ihp/sram/${macro}_slow_1p08V_125C.lib $build/ihp/sram/${macro}_fast_1p32V_m55C.lib
}
foreach path $views {
  if {![file exists $path]} { lappend failures "$path is missing" }
}
if {[llength $failures]} {
  foreach failure $failures { puts "flat_timing: FAIL $failure" }
  exit 1
}

# one sta session for each mode and corner
file mkdir $out_dir
set env(FLAT_PARTITION_NETLIST) $netlists(partition)
set env(FLAT_TOP_NETLIST) $netlists(top)
set env(FLAT_PARASITICS) extracted
if {[string match ESTIMATED* $parasitics(partition)] || [string match ESTIMATED* $parasitics(top)]} {
  set env(FLAT_PARASITICS) ESTIMATED
}
set env(OUT_DIR) $out_dir
foreach corner $corners {
  set env(FLAT_TOP_SPEF_$corner) $spef(top,$corner)
  set env(FLAT_PARTITION_SPEF_$corner) $spef(partition,$corner)
}
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set env(FLAT_CORNER) $corner
    set env(FLAT_REFERENCE_MODE) $mode
    set log $out_dir/$mode.$corner.reference.log
    catch {exec openroad -no_init -threads 2 -exit [info script] > $log 2>@1}
    unset env(FLAT_REFERENCE_MODE)
    set channel [open $log]
    set text [read $channel]
    close $channel
    set references {}
    foreach {line clock pin} [regexp -all -inline -line {^flat_timing: reference (\S+) (\S+)$} $text] {
      dict set references $clock $pin
    }
    if {![dict size $references]} {
      lappend failures "flat_timing: problem $mode $corner: the top's timing named no reference register, see $log"
    }
    set env(FLAT_REFERENCES) $references
    puts "flat_timing: $mode $corner references $references"

    set env(FLAT_MODE) $mode
    set log $out_dir/$mode.$corner.log
    set status [catch {exec sta -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set summary ""
    regexp -line {^flat_timing: summary (.*)$} $text -> summary
    set problems [regexp -all -inline -line {^flat_timing: problem .*$} $text]
    if {$summary eq "" || [llength $summary] % 2} {
      lappend problems "flat_timing: problem $mode $corner: no summary line, see $log"
      set summary [list mode $mode corner $corner]
    }
    if {$status && ![llength $problems]} {
      lappend problems "flat_timing: problem $mode $corner: sta stopped, see $log"
    }
    lappend rows [list [dict create {*}$summary] [llength $problems]]
    lappend failures {*}$problems
  }
}

# summary table
puts ""
puts "flat timing of shuksan_ce, parasitics $env(FLAT_PARASITICS), slack in ns, reports in $out_dir"
set columns {mode corner clocks setup hold into_setup into_hold out_setup out_hold unannotated}
set format "%-8s %-6s %-10s %8s %8s %10s %9s %9s %8s %11s  %s"
puts [format $format {*}$columns result]
foreach row $rows {
  lassign $row figures problems
  set values {}
  foreach column $columns {
    lappend values [if {[dict exists $figures $column]} { dict get $figures $column } else { string cat - }]
  }
  puts [format $format {*}$values [expr {$problems ? "FAIL" : "pass"}]]
}
foreach failure $failures { puts $failure }
if {$env(FLAT_PARASITICS) eq "ESTIMATED"} {
  puts "flat_timing: parasitics are estimated from placement, not extracted, so these figures are no sign-off figures"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: pass"
