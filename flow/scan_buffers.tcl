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

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_port getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set leaves [buffer_by_tile $enable_net $sinks [expr {8 * $dbu}] BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_by_tile $enable_net $leaves [expr {32 * $dbu}] BUFx8_ASAP7_75t_R scan_enable_branch]
lassign [port_location $enable_port] x y
set root [placed_buffer BUFx12f_ASAP7_75t_R scan_enable_root $x $y]
set trunk [odb::dbNet_create $block scan_enable_trunk]
foreach iterm $branches {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $trunk
puts "Scan enable: [llength $sinks] sinks, [llength $leaves] leaf and [llength $branches] branch buffers"
