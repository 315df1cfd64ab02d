source [file join [file dirname [info script]] .. make_tracks.tcl]

# TopMetal1 wires are 1.64 um wide at 1.64 um spacing, which the
# technology LEF's pitch of 2.28 um cannot hold on neighbouring tracks. On
# that pitch the global router counted three wires to a cell where two fit,
# and the detailed router stalled at about 3,000 TopMetal1 shorts and
# spacing faults over u_ant0 (R11). The top's tracks are 3.28 um apart. The
# partition routes no signal on TopMetal1 and keeps the LEF's pitch. The
# routers get a grid aligned to the supply straps (pre_global_route.tcl).
set layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
