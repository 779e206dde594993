# After the slice's global placement

source $::env(FLOW_SCRIPTS)/post_global_place.tcl

# Remove the cell regions, which have placed their cells. As fences they
# would push the clock tree's and the repairs' new buffers out of the
# element buffer's band.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region $name removed after global placement"
}
