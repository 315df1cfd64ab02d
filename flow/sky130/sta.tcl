set out [expr {[info exists ::env(SKY130_BUILD)] ? $::env(SKY130_BUILD) : "build/sky130"}]
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# slow corner and the SRAM's typical view
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $out/shuksan_ce.v
link_design shuksan_ce
read_sdc flow/sky130/shuksan_ce.sdc

# constraints as read
report_clock_properties > $reports/clocks.txt
sta::redirect_file_begin $reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
sta::redirect_file_end

# setup: worst paths in full, then the worst endpoints
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 3 > $reports/setup_endpoints.txt

# The SRAM paths rest on the macro's typical view, so they are estimates.
# Its data comes out after the falling edge and is captured at the next
# rising edge, half a period later.
set srams [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
report_checks -from $srams -path_delay max -fields {slew cap fanout} -digits 3 > $reports/sram_read_path.txt
report_checks -to $srams -path_delay max -fields {slew cap fanout} -digits 3 > $reports/sram_input_path.txt

# Hold is reported for reference only, since the clocks are ideal.
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/hold_paths.txt

# slew, capacitance and fanout against the Liberty limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# cells and cell area, by partition and for the top's own logic
set groups {u_ant0 u_ant1 u_ant2 u_ant3 top total}
foreach group $groups {
  dict set tally $group {cells 0 cell_area 0.0 macros 0 macro_area 0.0}
}
foreach cell [get_cells *] {
  set group top
  regexp {^(u_ant[0-3])/} [get_full_name $cell] -> group
  set master [get_property $cell ref_name]
  set kind [expr {[string match sky130_sram_* $master] ? "macro" : "cell"}]
  set cell_area [get_property [get_lib_cells */$master] area]
  foreach key [list $group total] {
    dict update tally $key counts {
      dict incr counts ${kind}s
      dict set counts ${kind}_area [expr {[dict get $counts ${kind}_area] + $cell_area}]
    }
  }
}

# The summary is written whole at the end, so that a failed run leaves none.
# A path found by find_timing_paths is read before the next search, which
# frees it.
set lines {}
foreach group $groups {
  set counts [dict get $tally $group]
  lappend lines [format "area %-6s cells %6d cell_area_um2 %10.1f macros %2d macro_area_um2 %10.1f" $group \
    [dict get $counts cells] [dict get $counts cell_area] [dict get $counts macros] [dict get $counts macro_area]]
}
lappend lines "setup worst_slack_ns [sta::format_time [sta::worst_slack_cmd max] 3] tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
lappend lines "hold worst_slack_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
foreach clock {core_clk ring_clk} {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock] 0]
  lappend lines [format "setup %s worst_slack_ns %.3f" $clock [get_property $path slack]]
}
set path [lindex [find_timing_paths -from $srams -path_delay max] 0]
lappend lines [format "setup sram_read worst_slack_ns %.3f" [get_property $path slack]]
set path [lindex [find_timing_paths -to $srams -path_delay max] 0]
lappend lines [format "setup sram_input worst_slack_ns %.3f" [get_property $path slack]]

set summary [open $reports/summary.txt w]
puts $summary [join $lines \n]
close $summary

puts [exec cat $reports/summary.txt]
