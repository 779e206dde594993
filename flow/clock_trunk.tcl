# Planned clock trunk of the top (before the tree)

# The tree builder centres its tree on the die, where the slices leave only
# the vertical channel, so every branch to the bands started there and
# crossed 160 um of channel, which its wire repeaters then buffered: the
# core registers spread from 1,022 to 1,272 ps at the slow corner. This
# step builds the trunk from a plan instead. The sinks of the core clock
# fall into groups, each with a tap of its own:
#   - each slice clock gate,
#   - each SRAM, beside its clock pins,
#   - the clock gates of each tile of a band or pocket,
#   - the other registers of each band or pocket.
# A root buffer beside the core clock mux, which stands at the clock port,
# drives the slice gates' taps, and through a delay line that
# flow/clock_balance.tcl fills after the tree, every other tap. Trunk
# buffers stand along the shortest path through the channels, at most
# CLOCK_TRUNK_STEP um apart and at every fork. The tree builder then
# builds the tree below each register tap and behind each clock gate but
# the slices' (CTS_ARGS gets -clk_nets), and the trunk nets get a clock
# rule of their own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [$db findMaster $::env(CTS_BUF_LIST)]
if {$master eq "NULL"} {
  utl::error FLW 1001 "Buffer $::env(CTS_BUF_LIST) is not in the library."
}
set site [[lindex [$block getRows] 0] getSite]

# Find the root mux, its output net and the clock port
set mux [$block findInst $::env(CLOCK_TRUNK_ROOT)]
if {$mux eq "NULL"} {
  utl::error FLW 1002 "Clock root $::env(CLOCK_TRUNK_ROOT) is not in the database."
}
set root_net [[$mux findITerm Y] getNet]
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 1003 "Clock port $::env(CLOCK_TRUNK_PORT) is missing."
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {min([$core yMax], max([$core yMin], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]

# Find the slices and lay the path grid over the free area
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_DELAY_BLOCK)} {
    lappend slices $inst
  }
}
source $::env(FLOW_SCRIPTS)/top_paths.tcl
path_grid $::env(CLOCK_TRUNK_GRID)

# Place the root mux and the rest of its wrapper at the clock port, and
# the root buffer beside it
set pitch [lindex $::path_grid 0]
set root_cell [path_cell $port_x [expr {$port_y - 4 * $pitch}]]
lassign [path_point $root_cell] root_x root_y
set wrapper [string range [$mux getName] 0 [string last / [$mux getName]]]
foreach inst [$block getInsts] {
  if {[string first $wrapper [$inst getName]] == 0 || [string match tck_mux_buffer* [$inst getName]]} {
    if {[lsearch -exact {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} {
      $inst setLocation $root_x [expr {$root_y + [$site getHeight]}]
    }
  }
}

# Group the root net's sinks. Registers and clock gates are grouped by the
# part of the floorplan they stand in: west of the slices, east of them,
# north of the east column, or in between (the channels).
set west_x [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set east_x2 [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
set east_x [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set north_y [tcl::mathfunc::max {*}[lmap inst $slices {expr {[[$inst getBBox] xMin] == $east_x ? [[$inst getBBox] yMax] : 0}}]]
set groups {}
set gate_pattern [string map {[ \\[ ] \\]} $::env(SLICE_DELAY_GATES)]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $mux} {
    continue
  }
  set name [$inst getName]
  set kind [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set group "macro [string map {\\ {}} $name]"
  } elseif {[string match $gate_pattern [string map {\\ {}} $name]]} {
    set group "slice [string map {\\ {}} $name]"
  } else {
    if {$x < $west_x} {
      set place west
    } elseif {$x > $east_x2} {
      set place east
    } elseif {$x >= $east_x && $y > $north_y} {
      set place north
    } else {
      set place channel
    }
    if {[string match ICG* $kind]} {
      # Clock gates take a tap for each tile of CLOCK_GATE_TILE um, which
      # drives them without a tree of its own. As one tap of the east band
      # given to the tree builder, its 65 gates got a tree whose leaf
      # buffer stood 77 um from six of them, with 172 ps of slew there.
      set tile [expr {round($::env(CLOCK_GATE_TILE) * $dbu)}]
      set group "$place gates [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]"
    } else {
      set group "$place registers"
    }
  }
  dict lappend groups $group [list $iterm $x $y]
}

# Put each group's tap at its sinks' centroid, or beside the macro's
# clock pins
set taps {}
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    if {[string match "macro *" $group]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
  }
  dict set taps $group [path_cell [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Create a clock net of the trunk
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Take every sink off the root net, which then drives the root buffer alone
foreach member [concat {*}[dict values $groups]] {
  [lindex $member 0] disconnect
}
set root_out [trunk_net clock_root_net]
path_buffer $master clock_root [path_point $root_cell] $root_net $root_out

# The slice gates hang on the root buffer, every other tap behind the
# register delay line, which starts with one buffer at the root
set slice_taps {}
set other_taps {}
dict for {group cell} $taps {
  if {[string match "slice *" $group]} {
    lappend slice_taps $group $cell
  } else {
    lappend other_taps $group $cell
  }
}
set delay_net [trunk_net clock_delay_net]
path_buffer $master clock_delay_start [path_point $root_cell] $root_out $delay_net
path_search $root_cell
lassign [path_tree $root_out $slice_taps $::env(CLOCK_TRUNK_STEP) $master clock_trunk_slice CLOCK] slice_buffers slice_reached
lassign [path_tree $delay_net $other_taps $::env(CLOCK_TRUNK_STEP) $master clock_trunk CLOCK] other_buffers other_reached

# Give each group a tap buffer where its path ends
set ::clock_taps {}
set index 0
dict for {group net} [dict merge $slice_reached $other_reached] {
  set tap_net [trunk_net clock_tap_net_[incr index]]
  path_buffer $master clock_tap_$index [path_point [dict get $taps $group]] $net $tap_net
  dict set ::clock_taps $group [list $tap_net $index]
}

# Connect each group to its tap
dict for {group members} $groups {
  lassign [dict get $::clock_taps $group] tap_net index
  foreach member $members {
    [lindex $member 0] connect $tap_net
  }
  puts [format "Clock tap %d, %s: %d sinks at %.1f %.1f um" $index $group [llength $members] \
    {*}[lmap value [path_point [dict get $taps $group]] {expr {$value / double($dbu)}}]]
}

# Let the tree builder build the trees below the register taps, behind
# every clock gate but the slices', and the other clocks'
set tree_nets {}
dict for {group entry} $::clock_taps {
  if {[string match "* registers" $group]} {
    lappend tree_nets [[lindex $entry 0] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match $gate_pattern [string map {\\ {}} [$inst getName]]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
foreach name $::env(CLOCK_TRUNK_OTHER_NETS) {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 1005 "Clock net $name is not in the database."
  }
  lappend tree_nets $name
}
# The tree builder splits its net list at spaces and reads the names as
# the database writes them
set ::env(CTS_ARGS) [concat $::env(CLOCK_TRUNK_CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]]
puts "Clock trunk: root at [format "%.1f %.1f" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] um, [dict size $::clock_taps] taps, $slice_buffers buffers to the slice gates, $other_buffers to the other taps, [llength $tree_nets] nets for the tree builder"
