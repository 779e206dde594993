# Block abstract for the hand-off

source $::env(FLOW_SCRIPTS)/top_regions.tcl

# Read the block, whose supplies have one pin each (scripts/handoff_supply.tcl)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the monitor keep-out as the floorplan made it
lassign [keepout_box $block $::env(KEEPOUT_SIZE) $::env(KEEPOUT_CENTER)] x1 y1 x2 y2
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer $::env(KEEPOUT_LAYERS) {
  if {$layer ni $blocked} {
    utl::error FLW 961 "The routed block has no $layer obstruction over the keep-out [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]."
  }
}
puts "Keep-out [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] to [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] um, blocked on $blocked"

# Check that no cell and no wire below the keep-out's top layer lies in
# it, since the abstract leaves it open there
set top_level 0
foreach layer $::env(KEEPOUT_LAYERS) {
  set top_level [expr {max($top_level, [[$tech findLayer $layer] getRoutingLevel])}]
}
proc in_keepout {box} {
  upvar #0 x1 kx1 y1 ky1 x2 kx2 y2 ky2
  return [expr {min([$box xMax], $kx2) > max([$box xMin], $kx1) && min([$box yMax], $ky2) > max([$box yMin], $ky1)}]
}
# A via counts by its lower layer
proc lower_layer {shape block_via} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [$via getBottomLayer]
}
set inside 0
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    puts "Keep-out holds cell [$inst getName]"
    incr inside
  }
}
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [lower_layer $box getBlockVia]
      if {[$layer getRoutingLevel] <= $top_level && [in_keepout $box]} {
        puts "Keep-out holds [$net getName] on [$layer getName]"
        incr inside
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [lower_layer $shape getVia]
      if {[$layer getRoutingLevel] <= $top_level && [in_keepout $shape]} {
        puts "Keep-out holds [$net getName] on [$layer getName]"
        incr inside
      }
    }
  }
}
if {$inside} {
  utl::error FLW 962 "$inside cells and wires lie in the keep-out."
}
puts "Keep-out holds no cell and no wire up to routing level $top_level"

# Write the abstract with every layer that holds metal obstructed whole.
# The chip routes nothing over the block below M8, and M8 and M9 carry the
# block's own grid, whose pins stand on M9.
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Cut the keep-out from the obstructions of every layer up to its top
# layer, implants included, so that the monitor can be placed and routed
# there
proc cut_rect {rect box} {
  lassign $rect rx1 ry1 rx2 ry2
  lassign $box kx1 ky1 kx2 ky2
  if {min($rx2, $kx2) <= max($rx1, $kx1) || min($ry2, $ky2) <= max($ry1, $ky1)} {
    return [list $rect]
  }
  set pieces {}
  set cy1 [expr {max($ry1, $ky1)}]
  set cy2 [expr {min($ry2, $ky2)}]
  if {$ry1 < $ky1} {lappend pieces [list $rx1 $ry1 $rx2 $ky1]}
  if {$ry2 > $ky2} {lappend pieces [list $rx1 $ky2 $rx2 $ry2]}
  if {$rx1 < $kx1} {lappend pieces [list $rx1 $cy1 $kx1 $cy2]}
  if {$rx2 > $kx2} {lappend pieces [list $kx2 $cy1 $rx2 $cy2]}
  return $pieces
}
set box [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output {}
set section ""
set layer ""
set cut 0
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set section obs
  } elseif {$text eq "END" && $section eq "obs"} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^LAYER (\S+) ;} $text -> layer]} {
  } elseif {$section eq "obs" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> rx1 ry1 rx2 ry2]} {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      foreach piece [cut_rect [list $rx1 $ry1 $rx2 $ry2] $box] {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      incr cut
      continue
    }
  }
  lappend output $line
}
if {!$cut} {
  utl::error FLW 964 "The abstract has no obstruction up to routing level $top_level to open."
}

# Put the header above it
set channel [open $::env(VIEW_LEF) w]
puts $channel "# kantele_acl abstract, written by scripts/handoff_lef.tcl under make handoff (flow/handoff.mk) from the routed block"
puts $channel [join $output \n]
close $channel
file delete $raw
puts "Abstract of [$block getName]: $cut obstructions opened over the keep-out, $::env(VIEW_LEF)"
