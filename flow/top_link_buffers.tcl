# Beat link wires

# The beat link register drives every link pin of all four slices. Left to
# the repairs, its nets reached the slices with up to 480 ps of slew, and
# flat timing, which sees the slice's own wire behind each pin, missed by
# 295 ps where the slice's scalar view charged nothing for the slow edge.
# Each link pin now gets a buffer of its own just outside the slice edge,
# and the east column is reached by a trunk of repeaters along the west
# column's horizontal channel and the vertical channel. The repairs may
# still buffer or size any of these nets: on the first trial the buffers
# and their nets were held, global route sent one net 580 um around a
# slice, and setup missed by 962 ps on it with no repair allowed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pin_master [$db findMaster $::env(LINK_PIN_BUFFER)]
set trunk_master [$db findMaster $::env(LINK_TRUNK_BUFFER)]
if {$pin_master eq "NULL" || $trunk_master eq "NULL"} {
  utl::error FLW 981 "Link buffers $::env(LINK_PIN_BUFFER) or $::env(LINK_TRUNK_BUFFER) are not in the library."
}
set step [expr {round($::env(LINK_STEP) * $dbu)}]
set gap [expr {round($::env(LINK_PIN_GAP) * $dbu)}]

# Find the slices and split them into columns
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_DELAY_BLOCK)} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 982 "Found [llength $slices] slices, expected 4."
}
set west_x [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set west {}
set east {}
foreach inst $slices {
  if {[[$inst getBBox] xMin] == $west_x} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
if {[llength $west] != 2 || [llength $east] != 2} {
  utl::error FLW 983 "The slices do not stand in two columns of two."
}
set west [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west]
lassign $west west_low west_high
set east_x [[[lindex $east 0] getBBox] xMin]

# Place the horizontal channel between the west slices and the vertical
# channel between the columns
set channel_y1 [expr {[[$west_low getBBox] yMax] + $gap}]
set channel_y2 [expr {[[$west_high getBBox] yMin] - $gap}]
set channel_y [expr {($channel_y1 + $channel_y2) / 2}]
set vertical_x1 [expr {[[$west_low getBBox] xMax] + $gap}]
set vertical_x2 [expr {$east_x - $gap}]
set vertical_x [expr {($vertical_x1 + $vertical_x2) / 2}]

# Create a placed buffer between two nets
proc link_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Create a net between link buffers
proc link_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Collect the link nets and the slice pins on each
set nets {}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![string match $::env(LINK_PINS) [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 984 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
    if {[[$iterm getBBox] xMax] > [[$inst getBBox] xMin] + $gap} {
      utl::error FLW 985 "[$inst getName]/[[$iterm getMTerm] getName] is not on the slice's west edge."
    }
    dict lappend nets [$net getName] $iterm
  }
}

# Place a buffer of a station. A station in a channel fills the rows of a
# block as tall as the channel, column by column; a station beside a line
# of pins fills a few columns at each buffer's own height. Either way its
# buffers start spread instead of on one point.
proc station_place {station x y rows columns master} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set index [expr {[dict exists $::link_stations $station] ? [dict get $::link_stations $station] : 0}]
  dict set ::link_stations $station [expr {$index + 1}]
  set pitch [expr {[$master getWidth] + 2 * [$site getWidth]}]
  if {$rows > 1} {
    # A channel station's columns stand LINK_STATION_PITCH um apart. Packed
    # side by side, 280 buffers took 6.5 um of the west column's channel,
    # and their pins overflowed global route's edges there.
    set pitch [expr {round($::env(LINK_STATION_PITCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {$x + ($index / $rows) * $pitch}] [expr {$y - $rows * [$site getHeight] / 2 + ($index % $rows) * [$site getHeight]}]]
  }
  return [list [expr {$x - ($index % $columns) * $pitch}] [expr {$y - [$site getHeight] / 2}]]
}
set ::link_stations {}
set rows [expr {($channel_y2 - $channel_y1) / $row_height}]

# Build repeaters from a net at one point towards another, at most a step
# apart along a straight line, and return the net that reaches the far
# point, where the caller puts the load
proc link_line {net from to step master rows station prefix} {
  lassign $from x1 y1
  lassign $to x2 y2
  set segments [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / double($step))))}]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {round($x1 + ($x2 - $x1) * $index / double($segments))}]
    set y [expr {round($y1 + ($y2 - $y1) * $index / double($segments))}]
    lassign [station_place $station,$index $x $y $rows 4 $master] px py
    set next [link_net ${prefix}_net$index]
    link_buffer $master ${prefix}_$index $px $py $net $next
    set net $next
  }
  return $net
}

# Buffer every link net
set pin_buffers 0
set trunk_buffers [llength [$block getInsts]]
set index 0
dict for {name iterms} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 986 "Link net $name has no driver."
  }
  set east_pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {[[$inst getBBox] xMin] - $gap - [$pin_master getWidth]}]
    if {[lsearch -exact $east $inst] >= 0} {
      lappend east_pins [list $iterm $x $pin_y]
      continue
    }
    # A west slice's pin faces the west band, where the link register stands
    $iterm disconnect
    set output [link_net beat_link_pin_net_$index]
    lassign [station_place [$inst getName] $x $pin_y 1 2 $pin_master] x y
    link_buffer $pin_master beat_link_pin_$index $x $y $net $output
    $iterm connect $output
    incr pin_buffers
    incr index
  }
  if {![llength $east_pins]} {
    continue
  }

  # Reach the east column through the horizontal channel to a branch point
  # in the vertical channel, then along it to each east slice's pins
  set mouth [list [expr {[[$west_low getBBox] xMin] + $gap}] $channel_y]
  set branch [list $vertical_x $channel_y]
  set trunk [link_net beat_link_trunk_net_$index]
  lassign [station_place mouth {*}$mouth $rows 1 $trunk_master] x y
  link_buffer $trunk_master beat_link_trunk_$index $x $y $net $trunk
  set trunk [link_line $trunk $mouth $branch $step $trunk_master $rows channel beat_link_channel_$index]
  set legs [link_net beat_link_branch_net_$index]
  lassign [station_place branch {*}$branch $rows 1 $trunk_master] x y
  link_buffer $trunk_master beat_link_branch_$index $x $y $trunk $legs
  foreach entry $east_pins {
    lassign $entry iterm x pin_y
    set slice [[$iterm getInst] getName]
    set leg [link_line $legs $branch [list $vertical_x $pin_y] $step $trunk_master 1 $slice beat_link_leg_$index]
    $iterm disconnect
    set output [link_net beat_link_pin_net_$index]
    lassign [station_place $slice $x $pin_y 1 2 $pin_master] x y
    link_buffer $pin_master beat_link_pin_$index $x $y $leg $output
    $iterm connect $output
    incr pin_buffers
    incr index
  }
}

# Give the slices' other inputs a pin buffer each as well
# (SLICE_PIN_BUFFERS), driven by their own nets, which the repairs then
# buffer to the pin buffers' slew limit. Their nets come from the north
# pocket and the ports, and the repairs saw no limit at the slice pins:
# on the third trial's global route the BIST controller's start
# reached u_slice0 through 129 fF from one BUFx24, and flat timing missed
# setup by 394.5 ps there, where the hierarchical run met it.
set other_buffers 0
if {[info exists ::env(SLICE_PIN_BUFFERS)]} {
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set matched 0
      foreach pattern $::env(SLICE_PIN_BUFFERS) {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {[[$inst getBBox] xMin] - $gap - [$pin_master getWidth]}]
      set net [$iterm getNet]
      $iterm disconnect
      set output [link_net slice_pin_net_$other_buffers]
      lassign [station_place [$inst getName] $x $pin_y 1 2 $pin_master] x y
      link_buffer $pin_master slice_pin_buffer_$other_buffers $x $y $net $output
      $iterm connect $output
      incr other_buffers
    }
  }
}

global_connect
set trunk_buffers [expr {[llength [$block getInsts]] - $trunk_buffers - $pin_buffers - $other_buffers}]
puts "Beat link: [dict size $nets] nets, $pin_buffers pin buffers ($::env(LINK_PIN_BUFFER)), $trunk_buffers trunk buffers ($::env(LINK_TRUNK_BUFFER)), channel at y [format %.1f [expr {$channel_y / double($dbu)}]] um, branch at x [format %.1f [expr {$vertical_x / double($dbu)}]] um; $other_buffers pin buffers on the slices' other inputs"
