# Top floorplan

# Block the monitor keep-out for cells and for routing below M8
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set center [expr {[$die xMin] + round([$die dx] * $::env(KEEPOUT_CENTER))}]
set x1 [expr {$center - $size / 2}]
set x2 [expr {$x1 + $size}]
set y1 [$die yMin]
set y2 [expr {$y1 + $size}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Keep cells out of the south pocket between the west band and the
# vertical channel. The plan routes the links to the east column along the
# west column's horizontal channel; cells placed in the pocket send their
# nets east through the 5 um gap between the keep-out and u_slice2, where
# global route overflowed (runs/top_routing.rst).
set pocket_x1 [expr {[$die xMin] + round($::env(WEST_BAND) * $dbu)}]
set pocket_x2 [expr {$pocket_x1 + round($::env(SLICE_WIDTH) * $dbu)}]
set pocket_y2 [expr {[$die yMin] + round($::env(SOUTH_POCKET) * $dbu)}]
# The blockage is soft: global placement keeps cells out, while the repair's
# wire buffers on nets that cross the pocket stay legal where they are
# (a hard one left them with no site within reach, DPL-0036).
set pocket [odb::dbBlockage_create $block $pocket_x1 [$die yMin] $pocket_x2 $pocket_y2]
$pocket setSoft
puts "South pocket: [expr {$pocket_x1 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] to [expr {$pocket_x2 / double($dbu)}] [expr {$pocket_y2 / double($dbu)}], soft placement blockage"

# Keep cells out of the east column's horizontal channel as well, which the
# west column's verdict nets cross on their way to the merge in the east
# band. With cells there, global route overflowed in the channel and over
# the east column's slices on either side of it (run base of slice run 8,
# runs/top_routing.rst).
if {[info exists ::env(EAST_CHANNEL_FREE)] && $::env(EAST_CHANNEL_FREE)} {
  set channel_x1 [expr {$pocket_x2 + round($::env(CHANNEL) * $dbu)}]
  set channel_x2 [expr {$channel_x1 + round($::env(SLICE_WIDTH) * $dbu)}]
  # One row in from each slice, which the macro placement snaps upward
  set inset [expr {round(0.54 * $dbu)}]
  set channel_y1 [expr {[[$block getCoreArea] yMin] + round($::env(SLICE_HEIGHT) * $dbu) + $inset}]
  set channel_y2 [expr {$channel_y1 + round($::env(CHANNEL) * $dbu) - 2 * $inset}]
  [odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2] setSoft
  puts "East channel: [expr {$channel_x1 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] to [expr {$channel_x2 / double($dbu)}] [expr {$channel_y2 / double($dbu)}], soft placement blockage"
}

# Cut the rows under the keep-out, so that no tap or cell can stand there
source $::env(FLOW_SCRIPTS)/rows.tcl
cut_rows_in $x1 $y1 $x2 $y2

puts "Keep-out: [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] to [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}], cells and $::env(KEEPOUT_LAYERS) blocked"

source $::env(FLOW_SCRIPTS)/post_floorplan.tcl
