# Top-level routing corridors over the slice

# Reserve a band of M6 in the middle of each gap between the slice's M6
# supply straps, across the whole core, for the top's horizontal wires.
# The slice's own M6 wires otherwise leave most rows without one free track
# end to end, and the top's nets from the west column to the east band
# overflowed across the east column (runs/top_routing.rst). The bands are
# routing obstructions of the slice alone: flow/abstract.tcl drops them
# from the abstract, so that the top sees them as free tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layer [$tech findLayer $::env(CORRIDOR_LAYER)]
set width [expr {round($::env(CORRIDOR_WIDTH) * $dbu)}]

# Collect the straps' vertical extents on the layer
set spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      if {[$box getDX] < [$core dx] / 2} continue
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
}
set spans [lsort -integer -index 0 $spans]
if {[llength $spans] < 2} {
  utl::error FLW 971 "Found [llength $spans] straps on $::env(CORRIDOR_LAYER); corridors need at least two."
}

# One band in the middle of each gap wider than the band and its spacing
set made 0
set edge [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span y1 y2
  set gap [expr {$y1 - $edge}]
  if {$gap > $width + 2 * round(0.4 * $dbu)} {
    set mid [expr {($edge + $y1) / 2}]
    odb::dbObstruction_create $block $layer [$core xMin] [expr {$mid - $width / 2}] [$core xMax] [expr {$mid + $width / 2}]
    incr made
  }
  set edge [expr {max($edge, $y2)}]
}
if {$made == 0} {
  utl::error FLW 972 "No gap between the $::env(CORRIDOR_LAYER) straps holds a corridor."
}
puts "Corridors: $made bands of $::env(CORRIDOR_WIDTH) um on $::env(CORRIDOR_LAYER) across the core"
