# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Collect the macros whose instance or master names match a pattern
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ([string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]])} {
      lappend found $inst
    }
  }
  return $found
}

# Stop on slice views of another size than the floorplan's
set slices [macros_matching acl_slice]
set master [[lindex $slices 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $::env(SLICE_WIDTH)) > 0.01 || abs($height - $::env(SLICE_HEIGHT)) > 0.01} {
  utl::error FLW 960 "Slice views are $width x $height um, the floorplan expects $::env(SLICE_WIDTH) x $::env(SLICE_HEIGHT) um."
}

# Place the slices on the partition grid, every one R0. Even slices stand
# in the west column on the south pocket, odd ones in the east column from
# the south edge, and slices 0 and 1 are the high row.
set west_x [expr {$die_x + $::env(WEST_BAND)}]
set east_x [expr {$west_x + $::env(SLICE_WIDTH) + $::env(CHANNEL)}]
set west_y [expr {$die_y + $::env(SOUTH_POCKET)}]
set row_step [expr {$::env(SLICE_HEIGHT) + $::env(CHANNEL)}]
foreach inst $slices {
  if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
    utl::error FLW 961 "Slice [$inst getName] has no index."
  }
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [expr {($index % 2 ? $core_y : $west_y) + ($index < 2 ? $row_step : 0)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Cut the rows of a strip under 5 um between a slice and the core edge.
# Its rails would be fed from the strip's ends alone, and the cells there
# saw the largest drop of the grid.
source $::env(FLOW_SCRIPTS)/rows.tcl
foreach inst $slices {
  set box [$inst getBBox]
  set gap [expr {[$core yMax] - [$box yMax]}]
  if {$gap > 0 && $gap < 5 * $dbu} {
    cut_rows_in [$box xMin] [$box yMax] [$box xMax] [$core yMax]
  }
}

# Stack the east band's SRAMs from the south core edge, mirrored so that
# their pins face the merge and the verdict registers at the east pins. The
# reorder buffer stands between the two action banks, level with the east
# column's horizontal channel, where the west column's verdicts arrive.
# The strip between the east column and the SRAMs holds the east column's
# clamps, and its rows get their supply from the first pair of M5 straps
# (5.4 um pitch, 0.3 um in from the core) east of the slices' halo, so the
# column stands 2 um east of that pair: a strap across the end of an SRAM's
# M4 supply bar would get no via (PDN-0110).
set core_x [expr {[$core xMin] / double($dbu)}]
set strip_x [expr {$east_x + $::env(SLICE_WIDTH) + $::env(REGION_GAP)}]
set pair_x [expr {$core_x + 0.3 + 5.4 * ceil(($strip_x + 0.1 - $core_x - 0.3) / 5.4)}]
set band_x [expr {max($pair_x + 0.312 + 2.0, $strip_x + $::env(CLAMP_WIDTH) + $::env(REGION_GAP) + 1.0)}]
set y $core_y
foreach pattern $::env(EAST_MACROS) {
  set inst [macros_matching $pattern]
  if {[llength $inst] != 1} {
    utl::error FLW 962 "East band pattern $pattern matches [llength $inst] macros."
  }
  place_macro -macro_name [$inst getName] -location [list $band_x $y] -orientation MY
  set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + 4}]
}
