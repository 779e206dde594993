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

# Build the scan enable tree: a buffer for each 8 um tile of sinks, a
# buffer for each 32 um tile of those, and one at the port. Tiles of 16 um
# held up to 150 flops of the prefix table, whose enable slewed 0.85 ns.
proc buffer_by_tile {net sinks tile master prefix} {
  set block [ord::get_db_block]
  set groups {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set buffer [placed_buffer $master ${prefix}_$index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Build a port's tree of tile buffers: one level for each tile size, from
# the smallest up, then a root buffer at the port. The slice takes the
# enable's two levels of 8 and 32 um; the top's die (317 by 198 um) needs
# more, since one root over 50 and more branch buffers across the whole die
# gave their inputs 2.1 ns of slew (run chan). The masters of the leaves,
# of the levels past the second and of the root come from SCAN_TREE_LEAF,
# SCAN_TREE_UPPER and SCAN_TREE_ROOT (BUFx4, BUFx12f and BUFx12f unless
# set).
proc buffer_port_tree {port_name tiles leaf_master prefixes root_name trunk_name} {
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
  lassign [port_location $port] x y
  set root [placed_buffer $::scan_root_master $root_name $x $y]
  set trunk [odb::dbNet_create $block $trunk_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $trunk
  puts "Port $port_name: [llength $sinks] sinks, buffers by level [join $counts {, }] and a root"
}

# Masters of the leaves, of the levels past the second and of the roots
set leaf_master [expr {[info exists ::env(SCAN_TREE_LEAF)] ? $::env(SCAN_TREE_LEAF) : "BUFx4_ASAP7_75t_R"}]
set ::scan_upper_master [expr {[info exists ::env(SCAN_TREE_UPPER)] ? $::env(SCAN_TREE_UPPER) : "BUFx12f_ASAP7_75t_R"}]
set ::scan_root_master [expr {[info exists ::env(SCAN_TREE_ROOT)] ? $::env(SCAN_TREE_ROOT) : "BUFx12f_ASAP7_75t_R"}]

# The scan enable: the slice's levels are named leaf and branch, and any
# further level spine1, spine2 and so on
set enable_tiles [expr {[info exists ::env(SCAN_ENABLE_TILES)] ? $::env(SCAN_ENABLE_TILES) : "8 32"}]
set prefixes {scan_enable_leaf scan_enable_branch}
for {set level 2} {$level < [llength $enable_tiles]} {incr level} {
  lappend prefixes scan_enable_spine[expr {$level - 1}]
}
buffer_port_tree $::env(SCAN_ENABLE_PORT) $enable_tiles $leaf_master \
  [lrange $prefixes 0 [expr {[llength $enable_tiles] - 1}]] scan_enable_root scan_enable_trunk

# Scan mode is constant in every mode as well, so nothing else buffers it.
# At the top it reaches the clock muxes, the slice clock gates, the reset
# bypasses and the scan-out gates across the die (0.91 ns of slew, run chan).
if {[info exists ::env(SCAN_MODE_TILES)]} {
  set prefixes {}
  for {set level 0} {$level < [llength $::env(SCAN_MODE_TILES)]} {incr level} {
    lappend prefixes scan_mode_level$level
  }
  buffer_port_tree $::env(SCAN_MODE_PORT) $::env(SCAN_MODE_TILES) $leaf_master \
    $prefixes scan_mode_root scan_mode_trunk
}
