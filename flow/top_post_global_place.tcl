# After the top's global placement

# Block the keep-out for placement from here on, before the scan buffers
# plan their paths around it
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/top_regions.tcl
odb::dbBlockage_create $block {*}[keepout_box $block $::env(KEEPOUT_SIZE) $::env(KEEPOUT_CENTER)]

source $::env(FLOW_SCRIPTS)/post_global_place.tcl

# Count the cells that global placement kept in their regions, then remove
# the regions. As fences they would push the clock tree's and the repairs'
# new buffers out of the bands (DPL-0034).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    set members 0
    set outside 0
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      set in 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set in 1
        }
      }
      if {!$in} {
        incr outside
      }
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    puts "Region $name: $members cells, $outside outside after global placement; removed"
  }
  odb::dbRegion_destroy $region
}

# Buffer the beat link along its planned wires (flow/top_link_buffers.tcl)
if {[info exists ::env(LINK_PINS)]} {
  source $::env(FLOW_SCRIPTS)/top_link_buffers.tcl
}
