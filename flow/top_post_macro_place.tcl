# Top unit regions for global placement

source $::env(FLOW_SCRIPTS)/top_regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link [expr {[info exists ::env(LINK_PINS)] ? [list $::env(LINK_STRIP) $::env(LINK_PINS)] : {}}]
set boxes [region_boxes $block $::env(REGION_GAP) $::env(IO_STRIP) $::env(CLAMP_WIDTH) $::env(GATE_HEIGHT) $::env(GATE_PIN) {*}$link]
set patterns [region_patterns $::env(REGION_WEST) $::env(REGION_EAST) $::env(REGION_NORTH) $::env(REGION_CLAMP) $::env(REGION_GATE)]

# Assign each cell to the region of its unit
set assigned [dict create]
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set found ""
  dict for {name unit_patterns} $patterns {
    if {[in_units [$inst getName] $unit_patterns]} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    lappend loose $inst
  } else {
    dict set assigned $inst $found
  }
}
puts "Regions: [dict size $assigned] cells by unit, [llength $loose] cells of the top module itself"

# Give the top module's own cells, the glue between units, the region that
# most of their neighbours have, over nets of up to 16 pins. Two passes
# reach a cell whose neighbours are glue as well.
foreach pass {1 2} {
  set still {}
  foreach inst $loose {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $assigned $neighbour]} {
          dict incr votes [dict get $assigned $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set choice [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set assigned $inst $choice
  }
  set loose $still
}
foreach inst $loose {
  puts "  no region for [$inst getName] ([[$inst getMaster] getName])"
}

# Create the regions and their groups
set groups [dict create]
dict for {name list} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $list {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
set areas [dict create]
dict for {inst name} $assigned {
  [dict get $groups $name] addInst $inst
  set master [$inst getMaster]
  dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Report each region's fill, counting the macros that stand in it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "acl_slice"} {
    continue
  }
  set macro [$inst getBBox]
  dict for {name list} $boxes {
    foreach box $list {
      lassign $box x1 y1 x2 y2
      set overlap_x [expr {min($x2, [$macro xMax]) - max($x1, [$macro xMin])}]
      set overlap_y [expr {min($y2, [$macro yMax]) - max($y1, [$macro yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + $overlap_x * double($overlap_y) / $dbu / $dbu}]
      }
    }
  }
}
dict for {name list} $boxes {
  set size 0.0
  foreach box $list {
    lassign $box x1 y1 x2 y2
    set size [expr {$size + ($x2 - $x1) * double($y2 - $y1) / $dbu / $dbu}]
  }
  lassign [lindex $list 0] x1 y1 x2 y2
  set used [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0.0}]
  set members [llength [[dict get $groups $name] getInsts]]
  puts [format "Region %-7s %7.2f %7.2f to %7.2f %7.2f um (first of %d boxes), %5d cells, %7.1f of %7.1f um2 (%.1f%%)" $name \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
    [llength $list] $members $used $size [expr {100.0 * $used / $size}]]
  if {$members == 0} {
    utl::error FLW 981 "Region $name has no cells: its patterns match nothing."
  }
}

source $::env(FLOW_SCRIPTS)/post_macro_place.tcl
