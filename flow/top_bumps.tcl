# Top bump plan

# Find the areas that each rail feeds, in um: the slices, which draw from
# VDD_SLICE, and the top's bands and pockets on VDD
proc bump_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acl_slice"} {
      set box [$inst getBBox]
      lappend slices [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $slices] != 4} {
    error "bump plan: found [llength $slices] slices, expected 4"
  }
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set west_x1 [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 0}]]
  set east_x0 [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 0}]]
  set east_x2 [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 2}]]
  set west_x2 [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 2}]]
  set north_y [tcl::mathfunc::max {*}[lmap box $slices {expr {[lindex $box 0] == $east_x0 ? [lindex $box 3] : $y0}}]]
  set south_y [tcl::mathfunc::min {*}[lmap box $slices {expr {[lindex $box 0] == $west_x1 ? [lindex $box 1] : $y1}}]]
  return [dict create die [list $x0 $y0 $x1 $y1] slices $slices \
    top [list [list $x0 $y0 $west_x1 $y1] [list $east_x2 $y0 $x1 $y1] [list $east_x0 $north_y $east_x2 $y1]] \
    pocket [list $west_x1 $y0 $west_x2 $south_y]]
}

# Tell whether a point, or a square pad around it, lies inside a box
proc inside {box x y {half 0.0}} {
  lassign $box x1 y1 x2 y2
  return [expr {$x - $half >= $x1 && $x + $half <= $x2 && $y - $half >= $y1 && $y + $half <= $y2}]
}

# List the bumps of a lattice origin: supply bumps on the pitch, VSS bumps
# half a pitch beside them, each pad wholly on the die. A supply bump whose
# centre is over a slice carries VDD_SLICE, any other VDD.
proc bump_lattice {areas pitch pad origin_x origin_y} {
  set half [expr {$pad / 2.0}]
  set die [dict get $areas die]
  lassign $die x0 y0 x1 y1
  set bumps {}
  foreach {net offset} {supply 0.0 VSS 0.5} {
    set first_x [expr {fmod($origin_x + $offset * $pitch, $pitch)}]
    set first_y [expr {fmod($origin_y + $offset * $pitch, $pitch)}]
    for {set x [expr {$x0 + $first_x}]} {$x + $half <= $x1} {set x [expr {$x + $pitch}]} {
      for {set y [expr {$y0 + $first_y}]} {$y + $half <= $y1} {set y [expr {$y + $pitch}]} {
        if {![inside $die $x $y $half]} {
          continue
        }
        set rail $net
        if {$net eq "supply"} {
          set rail VDD
          foreach box [dict get $areas slices] {
            if {[inside $box $x $y]} {
              set rail VDD_SLICE
            }
          }
        }
        lappend bumps [list $rail $x $y]
      }
    }
  }
  return $bumps
}

# Choose the lattice origin. Every slice must hold two VDD_SLICE bumps and
# every band and the north pocket the centre of one VDD bump. Among those
# origins, the plan has the fewest supply pads that overlap a slice edge or
# a channel, then the most VDD pads wholly over the top's areas, then the
# most bumps.
proc bump_plan {block pitch pad} {
  set areas [bump_areas $block]
  set half [expr {$pad / 2.0}]
  set vdd_areas [concat [dict get $areas top] [list [dict get $areas pocket]]]
  set best {}
  set best_key {}
  for {set origin_x 0} {$origin_x < $pitch} {incr origin_x} {
    for {set origin_y 0} {$origin_y < $pitch} {incr origin_y} {
      set bumps [bump_lattice $areas $pitch $pad $origin_x $origin_y]
      set slice_pads [lrepeat [llength [dict get $areas slices]] 0]
      set top_pads [lrepeat [llength [dict get $areas top]] 0]
      set loose 0
      set seated_vdd 0
      foreach bump $bumps {
        lassign $bump net x y
        if {$net eq "VSS"} {
          continue
        }
        set seated 0
        if {$net eq "VDD_SLICE"} {
          set index 0
          foreach box [dict get $areas slices] {
            if {[inside $box $x $y]} {
              lset slice_pads $index [expr {[lindex $slice_pads $index] + 1}]
              set seated [inside $box $x $y $half]
            }
            incr index
          }
        } else {
          set index 0
          foreach box [dict get $areas top] {
            if {[inside $box $x $y]} {
              lset top_pads $index [expr {[lindex $top_pads $index] + 1}]
            }
            if {[inside $box $x $y $half]} {
              set seated 1
            }
            incr index
          }
          if {[inside [dict get $areas pocket] $x $y $half]} {
            set seated 1
          }
          incr seated_vdd $seated
        }
        if {!$seated} {
          incr loose
        }
      }
      if {[tcl::mathfunc::min {*}$slice_pads] < 2 || [tcl::mathfunc::min {*}$top_pads] < 1} {
        continue
      }
      set key [list $loose [expr {-$seated_vdd}] [expr {-[llength $bumps]}]]
      if {$best_key eq "" || [compare_keys $key $best_key] < 0} {
        set best_key $key
        set best [dict create origin [list $origin_x $origin_y] bumps $bumps loose $loose]
      }
    }
  }
  if {$best eq ""} {
    error "bump plan: no lattice origin gives every slice two VDD_SLICE pads and every band and the north pocket a VDD pad"
  }
  return $best
}

# Compare two lists of integers in order
proc compare_keys {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b ? -1 : 1}]
    }
  }
  return 0
}
