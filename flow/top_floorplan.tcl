# Top floorplan

source $::env(FLOW_SCRIPTS)/top_regions.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [keepout_box $block $::env(KEEPOUT_SIZE) $::env(KEEPOUT_CENTER)] x1 y1 x2 y2
puts [format "Die %.3f x %.3f um (%.4f:1), slices %s x %s um, east band %s um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$die dx] / double([$die dy])}] \
  $::env(SLICE_WIDTH) $::env(SLICE_HEIGHT) $::env(EAST_BAND)]

# Stop on an outline whose keep-out leaves the south pocket under the west
# column, or whose east band cannot hold the SRAM column
set column_x1 [expr {[$die xMin] + round($::env(WEST_BAND) * $dbu)}]
set column_x2 [expr {$column_x1 + round($::env(SLICE_WIDTH) * $dbu)}]
if {$x1 < $column_x1 || $x2 > $column_x2 || $::env(SOUTH_POCKET) < $::env(KEEPOUT_SIZE) + 2} {
  utl::error FLW 951 "Keep-out [expr {$x1 / double($dbu)}] to [expr {$x2 / double($dbu)}] um leaves the south pocket under the west column."
}
if {$::env(EAST_BAND) < 2 * $::env(REGION_GAP) + $::env(CLAMP_WIDTH) + 16.72 + 2 + 12} {
  utl::error FLW 952 "East band of $::env(EAST_BAND) um leaves under 12 um beside the SRAMs."
}

# Block the monitor keep-out for routing below M8 and cut its rows, so that
# no tap or cell can stand there. Its placement blockage follows global
# placement (flow/top_post_global_place.tcl): the placer subtracts every
# blockage's area from each region as if it lay inside it, and then
# diverges (GPL-0304).
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
source $::env(FLOW_SCRIPTS)/rows.tcl
cut_rows_in $x1 $y1 $x2 $y2
puts "Keep-out: [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] to [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}], rows cut and $::env(KEEPOUT_LAYERS) blocked"

source $::env(FLOW_SCRIPTS)/post_floorplan.tcl
