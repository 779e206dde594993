# Floorplan and scan check

# Read the flow's settings from the level's config.mk and common.mk
set settings {}
set config_dir [file dirname $::env(CHECK_CONFIG)]
foreach path [list $config_dir/../common.mk $::env(CHECK_CONFIG)] {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*[?:]?=\s*(.*)$} $line -> name value] && ![string match {*$(*} $value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
puts "Checking $level in $::env(CHECK_ODB) against $::env(CHECK_CONFIG)"

set failures 0
proc result {ok name detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Find the edge of the die that a pin stands on
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

# Follow a scan net through buffers to the next pin of the chain
proc chain_sink {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set sinks [concat $sinks [chain_sink [[[$iterm getInst] findITerm Y] getNet]]]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    } elseif {[string match AND* [$master getName]] && [regexp {u_and_[0-9]+$} [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    } elseif {[string match AND* [$master getName]] && [regexp {^scan_out_gate_[0-9]+$} [[$iterm getInst] getName]]
              && [[$iterm getMTerm] getName] eq "A"} {
      # The scan-out gate that the flow puts before a chain's port
      lappend ::gates_passed [$iterm getInst]
      set sinks [concat $sinks [chain_sink [[[$iterm getInst] findITerm Y] getNet]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Follow a net back through buffers to the port that drives it
proc enable_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Partition utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $settings TARGET_UTILIZATION]} {
  set target [dict get $settings TARGET_UTILIZATION]
  result [expr {$utilization >= $target - 3 && $utilization <= $target + 9}] utilization [format "%.1f%% of the core, sized for %s%% before repair" $utilization $target]
} else {
  result 1 utilization [format "%.1f%% of the core" $utilization]
}

# Keep-out
if {[dict exists $settings KEEPOUT_SIZE]} {
  set die [$block getDieArea]
  set size [expr {round([dict get $settings KEEPOUT_SIZE] * $dbu)}]
  set center [expr {[$die xMin] + round([$die dx] * [dict get $settings KEEPOUT_CENTER])}]
  set x1 [expr {$center - $size / 2}]
  set x2 [expr {$x1 + $size}]
  set y1 [$die yMin]
  set y2 [expr {$y1 + $size}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set blocked 1
    }
  }
  result $blocked keepout_placement "hard blockage over [microns $x1] [microns $y1] to [microns $x2] [microns $y2]"
  set missing {}
  foreach layer [dict get $settings KEEPOUT_LAYERS] {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $layer
    }
  }
  result [expr {[llength $missing] == 0}] keepout_routing "obstructions on [dict get $settings KEEPOUT_LAYERS], missing: [expr {[llength $missing] ? $missing : "none"}]"
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "row [$row getName]"
    }
  }
  set low_layers [dict get $settings KEEPOUT_LAYERS]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[[$wire getTechLayer] getName] in $low_layers && [$wire xMin] < $x2 && [$wire xMax] > $x1 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
          lappend intruders "[$net getName] strap on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  result [expr {[llength $intruders] == 0}] keepout_empty "[llength $intruders] cells, rows or low straps inside [lrange $intruders 0 2]"
}

# Pin sides, from the plan
if {$level eq "acl_slice"} {
  set sides {link_* west vrd_* east rsp_* east consumed east ready east bist_done east bist_fail* east bist_start west core_clk west rst_n west scan_* west scan_out* east}
} else {
  set sides {in_* west out_* east cfg_* north tap_* north pwr_* north scan_* north core_clk north cfg_clk north tck north core_rst_n north cfg_rst_n north}
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
    }
  }
  set actual [pin_side $bterm]
  incr placed
  if {$expected eq "" || $actual ne $expected} {
    lappend wrong "$name on $actual, wanted [expr {$expected eq "" ? "no side" : $expected}]"
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "$placed pins, [llength $wrong] on a wrong side [lrange $wrong 0 2]"

# Macro orientation and position
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "acl_slice"} {
  set previous -1
  foreach pattern [dict get $settings SRAM_ORDER] orientation [dict get $settings SRAM_ORIENTATIONS] {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      result 0 macro_orientation "$pattern matches [llength $found] SRAMs"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set x [[$inst getBBox] xMin]
    set ok [expr {[$inst getOrient] eq $orientation && $x > $previous && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    result $ok macro_orientation "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] at x [microns $x], wanted $orientation in data-flow order"
    set previous $x
  }
} else {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set wanted [expr {$master eq "acl_slice" ? "R0" : "MY"}]
    result [expr {[$inst getOrient] eq $wanted}] macro_orientation "[$inst getName] ($master) [$inst getOrient], wanted $wanted"
  }
  set die [$block getDieArea]
  set aspect [expr {[$die dx] / double([$die dy])}]
  result [expr {abs($aspect - 1.6) < 0.005}] die_aspect [format "die %s x %s um, %.4f:1, wanted 1.6:1" [microns [$die dx]] [microns [$die dy]] $aspect]
  set slice_width 0
  set slice_height 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "acl_slice"} {
      set slice_width [[$inst getMaster] getWidth]
      set slice_height [[$inst getMaster] getHeight]
    }
  }
  set west_x [expr {[$die xMin] + round([dict get $settings WEST_BAND] * $dbu)}]
  set east_x [expr {$west_x + $slice_width + round([dict get $settings CHANNEL] * $dbu)}]
  set west_y [expr {[$die yMin] + round([dict get $settings SOUTH_POCKET] * $dbu)}]
  set east_y [$core yMin]
  set step [expr {$slice_height + round([dict get $settings CHANNEL] * $dbu)}]
  foreach inst $macros {
    if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
      continue
    }
    set x [expr {$index % 2 ? $east_x : $west_x}]
    set y [expr {($index % 2 ? $east_y : $west_y) + ($index < 2 ? $step : 0)}]
    set box [$inst getBBox]
    set ok [expr {abs([$box xMin] - $x) < 100 && abs([$box yMin] - $y) < 300}]
    result $ok partition_grid "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]], wanted [microns $x] [microns $y]"
  }

  # Unit regions: every cell of a unit stands in its region's box, within
  # 3 um after legalization. Repair buffers, which the resizer names inside
  # the unit of the net that it buffers, stand along their nets and are
  # left out.
  source [file join [file dirname [info script]] .. flow top_regions.tcl]
  set boxes [region_boxes $block [dict get $settings REGION_GAP] [dict get $settings IO_STRIP] [dict get $settings CLAMP_WIDTH] \
    [dict get $settings GATE_HEIGHT] [dict get $settings GATE_PIN]]
  set patterns [region_patterns [dict get $settings REGION_WEST] [dict get $settings REGION_EAST] [dict get $settings REGION_NORTH] \
    [dict get $settings REGION_CLAMP] [dict get $settings REGION_GATE]]
  set tolerance [expr {3 * $dbu}]
  dict for {name unit_patterns} $patterns {
    set region [dict get $boxes $name]
    lassign [lindex $region 0] x1 y1 x2 y2
    set members 0
    set outside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![in_units [$inst getName] $unit_patterns]} {
        continue
      }
      if {[regexp {/(wire|load_slew|split|rebuffer|max_cap|max_length|hold|clkbuf|clkload)[0-9]+$} [$inst getName]]} {
        continue
      }
      incr members
      if {![in_region [$inst getBBox] $region $tolerance]} {
        lappend outside [$inst getName]
      }
    }
    result [expr {$members > 0 && [llength $outside] == 0}] unit_region [format "%s: %d cells, %d outside %s %s to %s %s um %s" \
      $name $members [llength $outside] [microns $x1] [microns $y1] [microns $x2] [microns $y2] [lrange $outside 0 2]]
  }
}

# Cell regions: the cells that global placement kept in each region stand
# in its box, within 1 um, after legalization
if {$level eq "acl_slice"} {
  set merge_x2 [expr {[$core xMax] - round([dict get $settings MERGE_REGION_OFFSET] * $dbu)}]
  set merge_x1 [expr {$merge_x2 - round([dict get $settings MERGE_REGION_WIDTH] * $dbu)}]
  set merge_y1 [expr {[$core yMin] + round([dict get $settings MERGE_REGION_Y] * $dbu)}]
  set merge_y2 [expr {$merge_y1 + round([dict get $settings MERGE_REGION_HEIGHT] * $dbu)}]
  set tolerance [expr {round(1.0 * $dbu)}]
  foreach {name x1 y1 x2 y2 patterns} [list \
      packet_merge $merge_x1 $merge_y1 $merge_x2 $merge_y2 [dict get $settings MERGE_REGION_CELLS]] {
    set members 0
    set outside {}
    foreach inst [$block getInsts] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr members
      set box [$inst getBBox]
      if {[$box xMin] < $x1 - $tolerance || [$box xMax] > $x2 + $tolerance || [$box yMin] < $y1 - $tolerance || [$box yMax] > $y2 + $tolerance} {
        lappend outside [$inst getName]
      }
    }
    set share [expr {$members ? 100.0 * ($members - [llength $outside]) / $members : 0.0}]
    result [expr {$members > 0 && $share >= 95.0}] cell_region [format "%s: %d cells, %.1f%% inside %s %s to %s %s um (at least 95%%), outside %s" \
      $name $members $share [microns $x1] [microns $y1] [microns $x2] [microns $y2] [lrange $outside 0 2]]
  }
}

# Scan chains, traced pin to pin from each scan input
set chain_count [dict get $settings SCAN_CHAINS]
set limit [dict get $settings SCAN_CHAIN_MAX]
set in_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    result 0 scan_chain "chain $chain has no port scan_in\[$chain\]"
    continue
  }
  set ::gates_passed {}
  set sinks [chain_sink [$port getNet]]
  set length 0
  set last ""
  set end "open"
  while {[llength $sinks] == 1} {
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      set end "port [$sink getName]"
      break
    }
    set inst [$sink getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set end [$inst getName]
      break
    }
    incr length
    set last [$inst getName]
    set sinks [chain_sink [[$inst findITerm QN] getNet]]
  }
  if {[llength $sinks] > 1} {
    set end "a fork into [llength $sinks] scan pins"
  }
  if {[dict get $settings SCAN_OUT_TARGETS] eq "port:scan_out"} {
    set end_ok [expr {$end eq "port scan_out\[$chain\]"}]
    # With SCAN_OUT_GATE the chain must leave through its own gate, whose
    # other input comes from the scan enable port through buffers only
    if {[dict exists $settings SCAN_OUT_GATE]} {
      set enable_port [lindex [dict get $settings SCAN_OUT_GATE] 1]
      set gate_ok 0
      if {[llength $::gates_passed] == 1 && [[lindex $::gates_passed 0] getName] eq "scan_out_gate_$chain"} {
        set gate_ok [expr {[enable_source [[[lindex $::gates_passed 0] findITerm B] getNet]] eq $enable_port}]
      }
      if {!$gate_ok} {
        set end "$end without its scan-out gate from $enable_port"
        set end_ok 0
      }
    }
  } else {
    set end_ok [regexp "u_and_$chain\$" $end]
  }
  set sync_end 0
  if {[dict exists $settings SCAN_SYNC_FIRST]} {
    foreach pattern [dict get $settings SCAN_SYNC_FIRST] {
      if {[string match $pattern $last]} {
        set sync_end 1
      }
    }
  }
  set ok [expr {$end_ok && $length > 0 && $length <= $limit && !$sync_end}]
  result $ok scan_chain "chain $chain: $length flops, ends at $end after $last"
  incr in_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$in_chains == $scan_flops}] scan_coverage "$in_chains of $scan_flops scan flops in $chain_count chains"

# Routing layers
set wanted [expr {$level eq "acl_slice" ? "M6" : "M7"}]
set top_layer [dict get $settings MAX_ROUTING_LAYER]
result [expr {$top_layer eq $wanted}] routing_layer "MAX_ROUTING_LAYER $top_layer, wanted $wanted"
set top_level [[[ord::get_db_tech] findLayer $wanted] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit_level [expr {[$bterm getSigType] in {POWER GROUND} ? ($level eq "acl_slice" ? $top_level : 99) : $top_level}]
      if {[$layer getRoutingLevel] > $limit_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high] == 0}] routing_pins "[llength $high] signal pins above $wanted [lrange $high 0 2]"

if {$failures > 0} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
