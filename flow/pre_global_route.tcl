source [file join [file dirname [info script]] fastroute.tcl]

# The repair after global routing sizes and splits but does not rebuffer,
# since rebuffering strings chains of minimum-size buffers into critical
# paths (see flow/post_cts.tcl).
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
