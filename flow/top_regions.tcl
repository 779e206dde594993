# Top unit regions

# Tell whether an instance name lies in one of some units. A unit pattern
# takes * as its only wildcard, and brackets stand for themselves.
proc in_units {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    if {[string match $glob $name] || [string match $glob/* $name]} {
      return 1
    }
  }
  return 0
}

# Compute the region boxes, in database units, from the placed macros: the
# west band, the east band east of its SRAM column, the north pocket over
# the east column, and a clamp strip beside each slice's east edge. Each
# region keeps a gap from the macros and a strip along the die's pin edges.
# The east band's box leaves the SRAMs out, since global placement would
# put cells over them (it takes no fixed instance inside a region into
# account) and legalization then scatters those cells.
proc region_boxes {block gap strip clamp} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gap [expr {round($gap * $dbu)}]
  set strip [expr {round($strip * $dbu)}]
  set clamp [expr {round($clamp * $dbu)}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acl_slice" && [regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
      dict set slices $index [$inst getBBox]
    }
  }
  if {[dict size $slices] != 4} {
    error "regions: found [dict size $slices] slices, expected 4"
  }
  set sram_x2 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "acl_slice"} {
      set sram_x2 [expr {max($sram_x2, [[$inst getBBox] xMax])}]
    }
  }
  set west_x [tcl::mathfunc::min {*}[lmap box [dict values $slices] {$box xMin}]]
  set east_x [tcl::mathfunc::max {*}[lmap box [dict values $slices] {$box xMin}]]
  set east_x2 [tcl::mathfunc::max {*}[lmap box [dict values $slices] {$box xMax}]]
  set north_y [tcl::mathfunc::max {*}[lmap box [dict values $slices] {expr {[$box xMin] == $east_x ? [$box yMax] : 0}}]]
  set boxes [dict create]
  dict set boxes west [list [expr {[$core xMin] + $strip}] [$core yMin] [expr {$west_x - $gap}] [$core yMax]]
  dict set boxes east [list [expr {max($east_x2 + 2 * $gap + $clamp, $sram_x2 + $gap)}] [$core yMin] [expr {[$core xMax] - $strip}] [$core yMax]]
  dict set boxes north [list $east_x [expr {$north_y + $gap}] [expr {$east_x2 + $gap + $clamp}] [expr {[$core yMax] - $strip}]]
  dict for {index box} $slices {
    dict set boxes clamp$index [list [expr {[$box xMax] + $gap}] [$box yMin] [expr {[$box xMax] + $gap + $clamp}] [$box yMax]]
  }
  return $boxes
}

# Give each region its unit patterns. A clamp region takes the clamp
# patterns with @ standing for its slice's index.
proc region_patterns {west east north clamp} {
  set patterns [dict create west $west east $east north $north]
  foreach index {0 1 2 3} {
    dict set patterns clamp$index [string map [list @ $index] $clamp]
  }
  return $patterns
}

# Compute the monitor keep-out on the south edge, in database units
proc keepout_box {block size center} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set size [expr {round($size * $dbu)}]
  set x1 [expr {[$die xMin] + round([$die dx] * $center) - $size / 2}]
  return [list $x1 [$die yMin] [expr {$x1 + $size}] [expr {[$die yMin] + $size}]]
}
