# After global placement

# Drop the placement regions
# They only steer global placement. Left in place, they keep the clock tree's
# and the repairs' buffers out of the regions, which makes the tree deep and
# its leaves slow.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "post global place: regions dropped"

source $::env(COMMON_DIR)/scan_stitch.tcl
