# Slice floorplan: SRAM row and cell regions

# Place the four SRAMs in a row flush with the south and east core edges,
# west to east in data-flow order, so that the element buffer keeps the
# west part of the core. Every fakeram pin is on its west edge, so field A
# and the combine table are mirrored (MY): field A and field B then share
# the first pin channel, where the function bytes arrive and the field
# classes leave, and the combine table's result reaches the combination
# table's address inside the second channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
set row_width 0
foreach pattern $::env(SRAM_ORDER) channel [concat $::env(SRAM_CHANNELS) 0] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "SRAM pattern $pattern matches [llength $found] macros."
  }
  set inst [lindex $found 0]
  lappend srams $inst
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] + round($channel * $dbu)}]
}
set x [expr {([$core xMax] - $row_width) / double($dbu)}]
set y [expr {[$core yMin] / double($dbu)}]
puts [format "SRAM row: x %.3f to %.3f um" $x [expr {[$core xMax] / double($dbu)}]]

foreach inst $srams orientation $::env(SRAM_ORIENTATIONS) channel [concat $::env(SRAM_CHANNELS) 0] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# Gather the cells of some modules into a box of the core (um). Global and
# detailed placement treat every region type as a fence (a non-member
# inside one stopped detailed placement with DPL-0036), so the regions
# guide global placement only and flow/slice_post_global_place.tcl removes
# them again. The boxes stand clear of the pin edges, where the port
# buffers go.
proc cell_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 952 "Region $name: no cell matches $patterns."
  }
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "Region %s: %.2f %.2f to %.2f %.2f um, %d cells, %.1f um2 of %.1f um2 (%.1f%%)" $name $x1 $y1 $x2 $y2 $members $area $region_area [expr {100.0 * $area / $region_area}]]
}

# Keep the packet merge in a box near the east edge just north of the
# combination table, where the returns leave. The element buffer is placed
# freely (flow/slice/config.mk).
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set merge_x2 [expr {$core_x2 - $::env(MERGE_REGION_OFFSET)}]
set merge_y1 [expr {$core_y1 + $::env(MERGE_REGION_Y)}]
cell_region packet_merge [expr {$merge_x2 - $::env(MERGE_REGION_WIDTH)}] $merge_y1 $merge_x2 [expr {$merge_y1 + $::env(MERGE_REGION_HEIGHT)}] $::env(MERGE_REGION_CELLS)
