source [file join [file dirname [info script]] fastroute.tcl]

# diodes at the partition's edge
source [file join [file dirname [info script]] antenna_cells.tcl]

# The repair after global routing sizes and splits but does not rebuffer,
# since rebuffering strings chains of minimum-size buffers into critical
# paths (see flow/post_cts.tcl).
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split

# The global-route stage's antenna repair counts from nine tenths of the
# limit too (see flow/eco.tcl).
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  if {"-ratio_margin" ni $args} {
    lappend args -ratio_margin 10
  }
  repair_antennas_stock {*}$args
}
