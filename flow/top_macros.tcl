# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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

# Place the slices on the partition grid, every one R0. Even slices stand
# in the west column on the south pocket, odd ones in the east column from
# the south edge, and slices 0 and 1 are the high row.
set west_x [expr {$die_x + $::env(WEST_BAND)}]
set east_x [expr {$west_x + $::env(SLICE_WIDTH) + $::env(CHANNEL)}]
set west_y [expr {$die_y + $::env(SOUTH_POCKET)}]
set east_y $core_y
set row_step [expr {$::env(SLICE_HEIGHT) + $::env(CHANNEL)}]
foreach inst [macros_matching acl_slice] {
  if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
    utl::error FLW 961 "Slice [$inst getName] has no index."
  }
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [expr {($index % 2 ? $east_y : $west_y) + ($index < 2 ? $row_step : 0)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Cut the rows of a strip under 5 um between a slice and the core edge.
# Its rails would be fed from the strip's ends alone, and the cells there
# saw the largest drop of the grid.
source $::env(FLOW_SCRIPTS)/rows.tcl
foreach inst [macros_matching acl_slice] {
  set box [$inst getBBox]
  set gap [expr {[$core yMax] - [$box yMax]}]
  if {$gap > 0 && $gap < 5 * $dbu} {
    cut_rows_in [$box xMin] [$box yMax] [$box xMax] [$core yMax]
  }
}

# Stack the action SRAMs in the east band, low bank south, mirrored so that
# their pins face the verdict logic at the east pins
set band_x [expr {$east_x + $::env(SLICE_WIDTH) + 2}]
set y $core_y
foreach pattern $::env(ACTION_ORDER) {
  set inst [macros_matching $pattern]
  if {[llength $inst] != 1} {
    utl::error FLW 962 "Action pattern $pattern matches [llength $inst] macros."
  }
  place_macro -macro_name [$inst getName] -location [list $band_x $y] -orientation MY
  set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + 4}]
}

# Put the reorder buffer at the east end of the north pocket, mirrored so
# that its pins face the merge in the east band
set inst [macros_matching $::env(REORDER_PATTERN)]
if {[llength $inst] != 1} {
  utl::error FLW 963 "Reorder pattern matches [llength $inst] macros."
}
set master [$inst getMaster]
set pocket_y [expr {$east_y + $row_step + $::env(SLICE_HEIGHT)}]
set x [expr {$east_x + $::env(SLICE_WIDTH) - [$master getWidth] / double($dbu)}]
set y [expr {($pocket_y + $core_top - [$master getHeight] / double($dbu)) / 2}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
