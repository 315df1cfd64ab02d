source [file join [file dirname [info script]] release_region.tcl]
