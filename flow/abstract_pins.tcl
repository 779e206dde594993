# Pin shapes of the slice's abstract
#
# The abstract turns the routed slice's own wire from a pin into an
# obstruction that overlaps the pin, and on the pass of revision 2 that
# left link_cmd[0] of two slices with no access point for the top's router
# (DRT-0073). A wire on the pin's layer and track that overlaps the pin
# carries the pin's net, since the slice is free of shorts, so the abstract
# gives it to the pin instead of the obstructions.

proc abstract_pins_extend {path} {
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

  # Move each obstruction on a pin's layer and track that overlaps the pin
  set moved {}
  set added {}
  foreach obstruction $obstructions {
    lassign $obstruction layer ox1 oy1 ox2 oy2 oindex
    foreach entry $pins {
      lassign $entry pin player px1 py1 px2 py2 pindex
      if {$layer ne $player} {
        continue
      }
      set horizontal [expr {$oy1 == $py1 && $oy2 == $py2 && min($ox2, $px2) > max($ox1, $px1)}]
      set vertical [expr {$ox1 == $px1 && $ox2 == $px2 && min($oy2, $py2) > max($oy1, $py1)}]
      if {$horizontal || $vertical} {
        dict set moved $oindex 1
        dict lappend added $pindex [lindex $lines $oindex]
        puts "Abstract: $layer wire $ox1 $oy1 $ox2 $oy2 joins pin $pin"
        break
      }
    }
  }

  # Write the abstract again
  set output {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $moved $index]} {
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
  puts "Abstract: [dict size $moved] wires joined their pins"
}
