# Scan port and enable buffers

# The stitched scan ports and the scan enable are constant under the flow's
# case analysis, so neither buffer_ports nor repair_design touches them.
# This builds their buffers by hand, placed for the detailed placer to
# legalize.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Create a placed buffer
proc placed_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Find where a port's pin stands
proc port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 921 "Port [$bterm getName] has no pin shape."
}

# Put a buffer between a scan port and the logic, unless one stands there
proc buffer_scan_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 922 "Port [$bterm getName] is not connected."
  }
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return 0
  }
  lassign [port_location $bterm] x y
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [placed_buffer BUFx2_ASAP7_75t_R ${name}_buffer $x $y]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  return 1
}

# Buffer the stitched scan ports
set buffered 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    incr buffered [buffer_scan_port $bterm]
  }
}
puts "Scan ports: $buffered buffers inserted"

# Collect the macros and hard placement blockages as plain boxes
proc obstacle_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Move a point off any obstacle that covers it, to the nearest point 2 um
# outside that box. Buffers that land on a hardened slice otherwise move by
# more than the detailed placer's reach.
proc free_location {x y} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    set inside ""
    foreach box $::scan_obstacles {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside x1 y1 x2 y2
    set best ""
    foreach move [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
      lassign $move move_x move_y
      if {$move_x < [$core xMin] || $move_x > [$core xMax] || $move_y < [$core yMin] || $move_y > [$core yMax]} {
        continue
      }
      set distance [expr {abs($move_x - $x) + abs($move_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $move_x $move_y $distance]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best x y
  }
  return [list $x $y]
}

# Build the scan enable tree: a buffer for each 8 um tile of sinks, a
# buffer for each 32 um tile of those, and a root. Tiles of 16 um held up
# to 150 flops of the prefix table, whose enable slewed 0.85 ns. The tiles
# divide the core evenly, so that no sliver along an edge gets a buffer of
# its own, and a tile with more sinks than SCAN_TREE_LOADS gets one buffer
# for each share of them, taken from west to east.
proc buffer_by_tile {net sinks tile master prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / double($tile)))}]
  set rows [expr {max(1, round([$core dy] / double($tile)))}]
  set width [expr {[$core dx] / double($columns)}]
  set height [expr {[$core dy] / double($rows)}]
  set groups {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    dict lappend groups "$column,$row" [list $iterm $x $y]
  }
  set limit $::scan_tree_loads
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set members [lsort -integer -index 1 $members]
    set shares [expr {([llength $members] + $limit - 1) / $limit}]
    set size [expr {([llength $members] + $shares - 1) / $shares}]
    for {set share 0} {$share < $shares} {incr share} {
      set part [lrange $members [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
      if {![llength $part]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach member $part {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $part]
      lassign [free_location [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
      set buffer [placed_buffer $master ${prefix}_$index $x $y]
      set branch [odb::dbNet_create $block ${prefix}_net_$index]
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

# Build a port's tree of tile buffers: one level for each tile size, from
# the smallest up, then a root at the centroid of the top level, fed from
# a buffer at the port through repeaters at most SCAN_TRUNK_STEP um apart.
# A root at the port left the top's trunk with about 525 um of unbuffered
# wire to its four 192 um buffers, whose inputs then slewed 535 ps however
# strong the root (run t6). The slice takes the enable's two levels of 8
# and 32 um, the top more. The masters of the leaves, of the levels past
# the second and of the root and feed come from SCAN_TREE_LEAF,
# SCAN_TREE_UPPER and SCAN_TREE_ROOT (BUFx4, BUFx12f and BUFx12f unless
# set).
proc buffer_port_tree {port_name tiles leaf_master prefixes base} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 923 "Port $port_name is missing."
  }
  set net [$port getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set counts {}
  set level 0
  set loads $sinks
  foreach tile $tiles prefix $prefixes {
    set master [expr {$level == 0 ? $leaf_master : ($level == 1 ? "BUFx8_ASAP7_75t_R" : $::scan_upper_master)}]
    set loads [buffer_by_tile $net $loads [expr {$tile * $dbu}] $master $prefix]
    lappend counts [llength $loads]
    incr level
  }

  # Where the level has planned paths (SCAN_TREE_PATHS), feed the top
  # level from a buffer at the port through the shortest free paths, with
  # a buffer at every fork and after every SCAN_TRUNK_STEP um
  # (flow/top_paths.tcl). A root at the level's centroid drove buffers on
  # both sides of a slice: on the revision 2 pass's top a 192 um tile's
  # buffer in the west column's channel reached one in the south pocket
  # around u_slice2 with 0.65 ns of slew at its input.
  if {[info exists ::env(SCAN_TREE_PATHS)] && $::env(SCAN_TREE_PATHS)} {
    lassign [port_location $port] port_x port_y
    set feed [placed_buffer $::scan_root_master ${base}_port $port_x $port_y]
    set trunk [odb::dbNet_create $block ${base}_trunk]
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $trunk
    set ends {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ends [[$iterm getInst] getName] [path_cell $x $y]
      $iterm disconnect
    }
    path_search [path_cell $port_x $port_y]
    lassign [path_tree $trunk $ends $::scan_trunk_step [[ord::get_db] findMaster $::scan_upper_master] ${base}_path SIGNAL] count reached
    foreach iterm $loads {
      $iterm connect [dict get $reached [[$iterm getInst] getName]]
    }
    puts "Port $port_name: [llength $sinks] sinks, buffers by level [join $counts {, }], and $count buffers on the paths from the port buffer"
    return
  }

  # Place the root at the centroid of the top level
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [free_location [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] root_x root_y
  set root [placed_buffer $::scan_root_master ${base}_root $root_x $root_y]
  set trunk [odb::dbNet_create $block ${base}_trunk]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm Y] connect $trunk

  # Feed the root from a buffer at the port through evenly spaced repeaters
  lassign [port_location $port] port_x port_y
  set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set segments [expr {max(1, int(ceil($length / double($::scan_trunk_step * $dbu))))}]
  set feed [placed_buffer $::scan_root_master ${base}_port $port_x $port_y]
  [$feed findITerm A] connect $net
  for {set step 1} {$step < $segments} {incr step} {
    set fraction [expr {$step / double($segments)}]
    lassign [free_location [expr {round($port_x + $fraction * ($root_x - $port_x))}] [expr {round($port_y + $fraction * ($root_y - $port_y))}]] x y
    set repeater [placed_buffer $::scan_root_master ${base}_feed_$step $x $y]
    set wire [odb::dbNet_create $block ${base}_feed_net_$step]
    [$feed findITerm Y] connect $wire
    [$repeater findITerm A] connect $wire
    set feed $repeater
  }
  set wire [odb::dbNet_create $block ${base}_feed_net_$segments]
  [$feed findITerm Y] connect $wire
  [$root findITerm A] connect $wire
  puts "Port $port_name: [llength $sinks] sinks, buffers by level [join $counts {, }], a root at [format "%.1f %.1f" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] and [expr {$segments - 1}] repeaters from the port buffer"
}

# Masters of the leaves, of the levels past the second and of the roots
set leaf_master [expr {[info exists ::env(SCAN_TREE_LEAF)] ? $::env(SCAN_TREE_LEAF) : "BUFx4_ASAP7_75t_R"}]
set ::scan_upper_master [expr {[info exists ::env(SCAN_TREE_UPPER)] ? $::env(SCAN_TREE_UPPER) : "BUFx12f_ASAP7_75t_R"}]
set ::scan_root_master [expr {[info exists ::env(SCAN_TREE_ROOT)] ? $::env(SCAN_TREE_ROOT) : "BUFx12f_ASAP7_75t_R"}]

# Most sinks for one buffer of a tile, the longest feed segment (um) and
# the boxes that no buffer may stand on
set ::scan_tree_loads [expr {[info exists ::env(SCAN_TREE_LOADS)] ? $::env(SCAN_TREE_LOADS) : 64}]
set ::scan_trunk_step [expr {[info exists ::env(SCAN_TRUNK_STEP)] ? $::env(SCAN_TRUNK_STEP) : 80}]
set ::scan_obstacles [obstacle_boxes]
if {[info exists ::env(SCAN_TREE_PATHS)] && $::env(SCAN_TREE_PATHS)} {
  source $::env(FLOW_SCRIPTS)/top_paths.tcl
  path_grid $::env(CLOCK_TRUNK_GRID)
}

# The scan enable: the slice's levels are named leaf and branch, and any
# further level spine1, spine2 and so on
set enable_tiles [expr {[info exists ::env(SCAN_ENABLE_TILES)] ? $::env(SCAN_ENABLE_TILES) : "8 32"}]
set prefixes {scan_enable_leaf scan_enable_branch}
for {set level 2} {$level < [llength $enable_tiles]} {incr level} {
  lappend prefixes scan_enable_spine[expr {$level - 1}]
}
buffer_port_tree $::env(SCAN_ENABLE_PORT) $enable_tiles $leaf_master \
  [lrange $prefixes 0 [expr {[llength $enable_tiles] - 1}]] scan_enable

# Scan mode is constant in every mode as well, so nothing else buffers it.
# At the top it reaches the clock muxes, the slice clock gates, the reset
# bypasses and the scan-out gates across the die (0.91 ns of slew, run chan).
if {[info exists ::env(SCAN_MODE_TILES)]} {
  set prefixes {}
  for {set level 0} {$level < [llength $::env(SCAN_MODE_TILES)]} {incr level} {
    lappend prefixes scan_mode_level$level
  }
  buffer_port_tree $::env(SCAN_MODE_PORT) $::env(SCAN_MODE_TILES) $leaf_master \
    $prefixes scan_mode
}
