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

# Cut the rows under the keep-out, so that no tap or cell can stand there
source $::env(FLOW_SCRIPTS)/rows.tcl
cut_rows_in $x1 $y1 $x2 $y2

puts "Keep-out: [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] to [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}], cells and $::env(KEEPOUT_LAYERS) blocked"

source $::env(FLOW_SCRIPTS)/post_floorplan.tcl
