# The estimator's region guides global placement only. Detailed placement
# keeps every cell outside a region's group out of the region, which would
# strand the repair buffers placed inside it, so the region is removed
# before repair.
set block [ord::get_db_block]
set region [$block findRegion estimator]
set group [$block findGroup estimator]
if {$region eq "NULL" || $group eq "NULL"} {
  utl::error FLW 809 "the estimator region is missing"
}
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
