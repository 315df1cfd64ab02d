# The estimator's and interpolator's regions guide global placement only.
# Detailed placement keeps every cell outside a region's group out of the
# region, which would strand the repair buffers placed inside it, so the
# regions are removed before repair.
set block [ord::get_db_block]
foreach name {estimator interpolator} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL"} {
    utl::error FLW 809 "the $name region is missing"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
