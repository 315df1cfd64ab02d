# Stitches the scan flops into the chains that SCAN_PLAN gives for each
# clock, as {clock {chain ...} ...}, in placement order: the flops of one
# clock are walked in bands of rising y, alternately west and east, and the
# walk is cut into chains of equal length. The RTL declares the scan ports
# and ties the outputs low; the ties are replaced by the last flops here.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 40.0]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_pin {inst name} {
  return [$inst findITerm $name]
}

proc net_after_port_buffers {net} {
  # inputs: follow the buffer that buffer_ports put behind the port
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc tie_for_output {bterm} {
  # outputs: the iterm that the tie cell drives, through any port buffer
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan output [$bterm getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list $net $driver]
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan output [$bterm getName] is driven by $master, not a tie cell"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port.
proc chain_end_allowed {inst} {
  if {[string match $::env(SCAN_SYNC_PATTERN) [$inst getName]]} { return 0 }
  return [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan port $name is missing" }
  return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_PLAN) {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [scan_pin $inst GCLK] ne "NULL"} continue
    if {[scan_pin $inst SCD] eq "NULL"} {
      error "register [$inst getName] on $clock has no scan input"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set length [expr {int(ceil(double($count) / [llength $chains]))}]

  set start 0
  foreach chain $chains {
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set last [expr {[llength $members] - 1}]
    set end $last
    while {$end > 0 && ![chain_end_allowed [lindex $members $end 2]]} { incr end -1 }
    set swapped [lindex $members $end]
    lset members $end [lindex $members $last]
    lset members $last $swapped
    set scan_in [port_net scan_in\[$chain\]]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
    }
    set previous [net_after_port_buffers [$scan_in getNet]]
    set names {}
    foreach member $members {
      set inst [lindex $member 2]
      [scan_pin $inst SCD] connect $previous
      [scan_pin $inst SCE] connect $scan_enable
      set previous [[scan_pin $inst Q] getNet]
      lappend names [$inst getName]
    }

    # the last flop's output replaces the tie on the scan output
    lassign [tie_for_output [port_net scan_out\[$chain\]]] tied driver
    set tie [$driver getInst]
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] != 2} {
      error "the tie on scan_out\[$chain\] drives more than the port"
    }
    foreach iterm [$tied getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$tied getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    odb::dbInst_destroy $tie
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts $report "chain $chain clock $clock length [llength $names]"
    foreach name $names { puts $report "  $name" }
    utl::info FLW 810 "scan chain $chain on $clock: [llength $names] flops"
  }
}
close $report
