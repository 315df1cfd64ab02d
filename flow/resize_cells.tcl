# Cells named in ECO_RESIZE, as pairs of instance and master, take the new
# master on the routed database before its repair. This serves a driver
# that the top's timing through the partition's Liberty view leaves alone
# and flat timing finds too weak. Only the resized cells may move while
# they are placed again.
set block [ord::get_db_block]
set resized {}
foreach {name master} $::env(ECO_RESIZE) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO_RESIZE names no instance $name"
  }
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "ECO_RESIZE names no master $master"
  }
  utl::info FLW 862 "$name: [[$inst getMaster] getName] to $master"
  replace_cell $name $master
  lappend resized $inst
}

# place the resized cells again
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set ::routed_edits [expr {$::routed_edits + [llength $resized]}]
