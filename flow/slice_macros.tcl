# Slice SRAM row

# Place the four SRAMs flush with the south core edge, west to east in
# data-flow order. Every fakeram pin is on its west edge, so field A and the
# combine table are mirrored (MY): field A and field B then share the first
# pin channel, where the function bytes arrive and the field classes leave,
# and the combine table's result reaches the combination table's address
# inside the second channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {[$core xMin] / double($dbu) + $::env(SRAM_WEST_BAND)}]
set y [expr {[$core yMin] / double($dbu)}]

foreach pattern $::env(SRAM_ORDER) orientation $::env(SRAM_ORIENTATIONS) channel [concat $::env(SRAM_CHANNELS) 0] {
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
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}
