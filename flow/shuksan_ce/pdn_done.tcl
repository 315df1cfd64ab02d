# obstructions that kept the grid's TopMetal1 straps off the partitions
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL"
      && [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] channel_strap.tcl]
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] table_rows.tcl]
