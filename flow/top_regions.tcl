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

# Read an optional region setting from the flow's environment, or from the
# settings that the floorplan check reads from config.mk. An unset one
# reads as empty.
proc region_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[info exists ::settings] && ![catch {dict exists $::settings $name} found] && $found} {
    return [dict get $::settings $name]
  }
  return ""
}

# Compute the region boxes, in database units, from the placed macros: the
# west band, the east band east of its SRAM column, the north pocket over
# the east column, a clamp strip beside each slice's east edge, where its
# returns leave, and a gate box beside each slice's clock pin on its west
# edge (gate_height um tall, centred on the pin named gate_pin). Where
# REGION_ISO is set, an isolation box of ISO_HEIGHT um in each clamp strip
# is centred on the slice's ISO_PINS. Each region keeps a gap from the
# macros and a strip along the die's pin edges.
# The east band's box leaves the SRAMs out, since global placement would
# put cells over them (it takes no fixed instance inside a region into
# account) and legalization then scatters those cells. Each region is a
# list of boxes: a region that a gate box overlaps (the west band beside
# the west column) loses that box and a gap around it. Where link_width is
# given, every region also loses a strip that wide beside each slice's
# link pins (those matching link_pins).
proc region_boxes {block gap strip clamp gate_height gate_pin {link_width 0} {link_pins ""}} {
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
  # Every region as a list of boxes
  set boxes [dict map {name box} $boxes {list $box}]

  # An isolation box inside each clamp strip. The strip keeps the box's
  # area, because global placement treats a region with a hole as its
  # bounding box and left up to a third of a strip's clamps in the hole.
  if {[region_setting REGION_ISO] ne ""} {
    set iso_pins [region_setting ISO_PINS]
    set height [expr {round([region_setting ISO_HEIGHT] * $dbu)}]
    if {$iso_pins eq "" || $height <= 0} {
      error "regions: REGION_ISO needs ISO_PINS and ISO_HEIGHT"
    }
    dict for {index box} $slices {
      set inst [$block findInst u_slice$index]
      set sum 0
      foreach name $iso_pins {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} {
          error "regions: u_slice$index has no pin $name"
        }
        set pin_box [$pin getBBox]
        if {[$pin_box xMax] < [$box xMax] - $gap} {
          error "regions: u_slice$index's $name is not on its east edge"
        }
        incr sum [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
      set pin_y [expr {$sum / [llength $iso_pins]}]
      lassign [lindex [dict get $boxes clamp$index] 0] x1 y1 x2 y2
      dict set boxes iso$index [list [list $x1 [expr {$pin_y - $height / 2}] $x2 [expr {$pin_y + $height / 2}]]]
    }
  }

  # A gate box beside each slice's clock pin, cut out of the other regions
  set height [expr {round($gate_height * $dbu)}]
  dict for {index box} $slices {
    set inst [$block findInst u_slice$index]
    set pin [$inst findITerm $gate_pin]
    if {$pin eq "NULL"} {
      error "regions: u_slice$index has no pin $gate_pin"
    }
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMax] > [$box xMin] + $gap} {
      error "regions: u_slice$index's $gate_pin is not on its west edge"
    }
    set gate [list [expr {[$box xMin] - $gap - $clamp}] [expr {$pin_y - $height / 2}] [expr {[$box xMin] - $gap}] [expr {$pin_y + $height / 2}]]
    lassign $gate gx1 gy1 gx2 gy2
    set cut [list [expr {$gx1 - $gap}] [expr {$gy1 - $gap}] [expr {$gx2 + $gap}] [expr {$gy2 + $gap}]]
    set boxes [dict map {name list} $boxes {
      set kept {}
      foreach piece $list {
        lappend kept {*}[box_subtract $piece $cut]
      }
      set kept
    }]
    dict set boxes gate$index [list $gate]
  }

  # A strip beside each slice's link pins, cut out of every region, where
  # the link's pin buffers go after global placement
  # (flow/top_link_buffers.tcl)
  if {$link_width > 0} {
    set width [expr {round($link_width * $dbu)}]
    dict for {index box} $slices {
      set y1 ""
      set y2 ""
      foreach iterm [[$block findInst u_slice$index] getITerms] {
        if {[string match $link_pins [[$iterm getMTerm] getName]]} {
          set pin_box [$iterm getBBox]
          set y1 [expr {$y1 eq "" ? [$pin_box yMin] : min($y1, [$pin_box yMin])}]
          set y2 [expr {$y2 eq "" ? [$pin_box yMax] : max($y2, [$pin_box yMax])}]
        }
      }
      if {$y1 eq ""} {
        error "regions: u_slice$index has no pin matching $link_pins"
      }
      set cut [list [expr {[$box xMin] - $gap - $width}] [expr {$y1 - $gap}] [$box xMin] [expr {$y2 + $gap}]]
      set boxes [dict map {name list} $boxes {
        set kept {}
        foreach piece $list {
          lappend kept {*}[box_subtract $piece $cut]
        }
        set kept
      }]
    }
  }
  return $boxes
}

# The parts of a box outside a cut, as up to four boxes
proc box_subtract {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$cx1 > $x1} {
    lappend pieces [list $x1 $y1 $cx1 $y2]
  }
  if {$cx2 < $x2} {
    lappend pieces [list $cx2 $y1 $x2 $y2]
  }
  set mx1 [expr {max($x1, $cx1)}]
  set mx2 [expr {min($x2, $cx2)}]
  if {$cy1 > $y1} {
    lappend pieces [list $mx1 $y1 $mx2 $cy1]
  }
  if {$cy2 < $y2} {
    lappend pieces [list $mx1 $cy2 $mx2 $y2]
  }
  return $pieces
}

# Tell whether a box lies in one of a region's boxes, within a tolerance
proc in_region {box region tolerance} {
  foreach piece $region {
    lassign $piece x1 y1 x2 y2
    if {[$box xMin] >= $x1 - $tolerance && [$box xMax] <= $x2 + $tolerance && [$box yMin] >= $y1 - $tolerance && [$box yMax] <= $y2 + $tolerance} {
      return 1
    }
  }
  return 0
}

# Give each region its unit patterns. A clamp, isolation or gate region
# takes the clamp, REGION_ISO or gate patterns with @ standing for its
# slice's index. The isolation region comes ahead of its clamp strip, so
# that a clamp that both name goes to the isolation box.
proc region_patterns {west east north clamp gate} {
  set iso [region_setting REGION_ISO]
  set patterns [dict create west $west east $east north $north]
  foreach index {0 1 2 3} {
    if {$iso ne ""} {
      dict set patterns iso$index [string map [list @ $index] $iso]
    }
    dict set patterns clamp$index [string map [list @ $index] $clamp]
    dict set patterns gate$index [string map [list @ $index] $gate]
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
