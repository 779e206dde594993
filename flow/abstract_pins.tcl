# Pin shapes of the slice's abstract
#
# The abstract turns the routed slice's own wire from a pin into an
# obstruction that overlaps the pin, and on the pass of revision 2 that
# left link_cmd[0] of two slices with no access point for the top's router
# (DRT-0073). The abstract gives the pin the part of such an obstruction
# that the pin's own net covers on the pin's layer and track, and keeps
# the rest as an obstruction. An obstruction can reach past the net's
# metal: on the pass the one over consumed ran from 155.142 to 156.156 um,
# the net's M4 from 155.616, and the top's via at 155.262 um, given the
# whole rectangle as pin, met no metal of the slice (the LVS open at
# u_slice3/consumed).

# The wire rectangles of each pin's net in the block, in database units:
# a dict from pin name to a list of {layer x1 y1 x2 y2}
proc abstract_pin_wires {block} {
  set wires {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set rects {}
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set wires [$bterm getName] $rects
  }
  return $wires
}

# A LEF rectangle on a track: SPAN runs along it, BOX gives the track
proc abstract_rect_line {horizontal span box dbu} {
  lassign $span low high
  lassign $box bx1 by1 bx2 by2
  if {$horizontal} {
    set corners [list $low $by1 $high $by2]
  } else {
    set corners [list $bx1 $low $bx2 $high]
  }
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $corners {expr {$value / double($dbu)}}]]
}

proc abstract_pins_extend {path wires dbu} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  # Collect the pins' rectangles and the obstructions' rectangles
  set pins {}
  set obstructions {}
  set section ""
  set layer ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^PIN (\S+)} $line -> name]} {
      set section pin
      set pin $name
    } elseif {$line eq "OBS"} {
      set section obs
    } elseif {[regexp {^END (\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
      set section ""
    } elseif {$line eq "END" && $section eq "obs"} {
      set section ""
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$section eq "pin"} {
        lappend pins [list $pin $layer $x1 $y1 $x2 $y2 $index]
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer $x1 $y1 $x2 $y2 $index]
      }
    }
  }
  if {![llength $pins]} {
    error "abstract_pins_extend: no pin rectangle in $path"
  }

  # Give each pin the part of an obstruction on its layer and track that
  # its own net's wire covers, and keep the rest as obstruction
  set replaced {}
  set added {}
  set joined 0
  foreach obstruction $obstructions {
    lassign $obstruction layer ox1 oy1 ox2 oy2 oindex
    foreach entry $pins {
      lassign $entry pin player px1 py1 px2 py2 pindex
      if {$layer ne $player} {
        continue
      }
      set horizontal [expr {$oy1 == $py1 && $oy2 == $py2 && min($ox2, $px2) > max($ox1, $px1)}]
      set vertical [expr {$ox1 == $px1 && $ox2 == $px2 && min($oy2, $py2) > max($oy1, $py1)}]
      if {!$horizontal && !$vertical} {
        continue
      }
      # The obstruction along its track, and the net's wire on that track
      set box [lmap value [list $ox1 $oy1 $ox2 $oy2] {expr {round($value * $dbu)}}]
      lassign $box bx1 by1 bx2 by2
      set along [expr {$horizontal ? [list $bx1 $bx2] : [list $by1 $by2]}]
      set covered {}
      if {[dict exists $wires $pin]} {
        foreach rect [dict get $wires $pin] {
          lassign $rect wlayer wx1 wy1 wx2 wy2
          if {$wlayer ne $layer} {
            continue
          }
          if {$horizontal && $wy1 <= $by1 && $wy2 >= $by2} {
            set low [expr {max($wx1, $bx1)}]
            set high [expr {min($wx2, $bx2)}]
          } elseif {$vertical && $wx1 <= $bx1 && $wx2 >= $bx2} {
            set low [expr {max($wy1, $by1)}]
            set high [expr {min($wy2, $by2)}]
          } else {
            continue
          }
          if {$high > $low} {
            lappend covered [list $low $high]
          }
        }
      }
      # Merge the covered spans, and cut the obstruction at them
      set merged {}
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
          lappend merged $span
        }
      }
      set pin_lines {}
      set obstruction_lines {}
      set position [lindex $along 0]
      foreach span $merged {
        lassign $span low high
        if {$low > $position} {
          lappend obstruction_lines [list $position $low]
        }
        lappend pin_lines [list $low $high]
        set position $high
      }
      if {$position < [lindex $along 1]} {
        lappend obstruction_lines [list $position [lindex $along 1]]
      }
      dict set replaced $oindex [lmap span $obstruction_lines {abstract_rect_line $horizontal $span $box $dbu}]
      foreach span $pin_lines {
        dict lappend added $pindex [abstract_rect_line $horizontal $span $box $dbu]
        incr joined
      }
      puts "Abstract: $layer obstruction $ox1 $oy1 $ox2 $oy2 overlaps pin $pin: [llength $pin_lines] parts join the pin, [llength $obstruction_lines] stay obstruction"
      break
    }
  }

  # Write the abstract again
  set output {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $replaced $index]} {
      lappend output {*}[dict get $replaced $index]
      continue
    }
    lappend output [lindex $lines $index]
    if {[dict exists $added $index]} {
      lappend output {*}[dict get $added $index]
    }
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "Abstract: [dict size $replaced] obstructions cut at their pins, $joined parts joined to pins"
}
