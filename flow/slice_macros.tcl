# Slice floorplan: SRAM row and cell regions

# Place the four SRAMs in a row flush with the south and east core edges,
# west to east in data-flow order, so that the element buffer keeps the
# west part of the core. Every fakeram pin is on its west edge, so field A
# and the combine table are mirrored (MY): field A and field B then share
# the first pin channel, where the function bytes arrive and the field
# classes leave, and the combine table's result reaches the combination
# table's address inside the second channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
set row_width 0
foreach pattern $::env(SRAM_ORDER) channel [concat $::env(SRAM_CHANNELS) 0] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "SRAM pattern $pattern matches [llength $found] macros."
  }
  set inst [lindex $found 0]
  lappend srams $inst
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] + round($channel * $dbu)}]
}
set x [expr {([$core xMax] - $row_width) / double($dbu)}]
set y [expr {[$core yMin] / double($dbu)}]
puts [format "SRAM row: x %.3f to %.3f um" $x [expr {[$core xMax] / double($dbu)}]]

foreach inst $srams orientation $::env(SRAM_ORIENTATIONS) channel [concat $::env(SRAM_CHANNELS) 0] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# Gather the cells of some modules into a box of the core (um). Global and
# detailed placement treat every region type as a fence (a non-member
# inside one stopped detailed placement with DPL-0036), so the regions
# guide global placement only and flow/slice_post_global_place.tcl removes
# them again. The boxes stand clear of the pin edges, where the port
# buffers go.
proc cell_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 952 "Region $name: no cell matches $patterns."
  }
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "Region %s: %.2f %.2f to %.2f %.2f um, %d cells, %.1f um2 of %.1f um2 (%.1f%%)" $name $x1 $y1 $x2 $y2 $members $area $region_area [expr {100.0 * $area / $region_area}]]
}

# Keep the packet merge in a box near the east edge just north of the
# combination table, where the returns leave
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set merge_x2 [expr {$core_x2 - $::env(MERGE_REGION_OFFSET)}]
set merge_y1 [expr {$core_y1 + $::env(MERGE_REGION_Y)}]
cell_region packet_merge [expr {$merge_x2 - $::env(MERGE_REGION_WIDTH)}] $merge_y1 $merge_x2 [expr {$merge_y1 + $::env(MERGE_REGION_HEIGHT)}] $::env(MERGE_REGION_CELLS)

# Element buffer regions
# Each bank stands in a box of its own and each group of its bits in a
# quarter of that box, together with the group's copies of the read row and
# the bank pointer, so that every select net stays inside one quarter. The
# regions act as fences for other cells too, so the boxes leave gaps for the
# bank's clock gates and write rows, and for the read side between the banks.
set width $::env(BUFFER_WIDTH)
set groups $::env(BUFFER_GROUPS)
if {$groups != 4} {
  utl::error FLW 956 "The buffer regions take four bit groups a bank, not $groups."
}

# Find the group of an entry bit, as the RTL splits them
proc bit_group {bit} {
  for {set group [expr {$::env(BUFFER_GROUPS) - 1}]} {$group > 0} {incr group -1} {
    if {$bit >= $group * $::env(BUFFER_WIDTH) / $::env(BUFFER_GROUPS)} {
      return $group
    }
  }
  return 0
}

# Label the entry flops and the copies by name. A bank's clock gates and
# write row stand for the bank as a whole.
set labels [dict create]
set unlabeled {}
set entries [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_buffer/* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_buffer/g_bank\[(\d+)\]\.g_entry\[\d+\]\.stored\[(\d+)\]} $name -> bank bit]} {
    set label $bank,[bit_group $bit]
    dict set labels $inst $label
    dict incr entries $label
  } elseif {[regexp {^u_buffer/g_bank\[(\d+)\]\.g_group\[(\d+)\]\.} $name -> bank group]} {
    dict set labels $inst $bank,$group
  } elseif {[regexp {^u_buffer/g_bank\[(\d+)\]\.} $name -> bank]} {
    dict set labels $inst $bank,shared
  } else {
    lappend unlabeled $inst
  }
}

# Give each other buffer cell the label that two thirds of its labeled
# neighbours carry, over nets of at most BUFFER_LABEL_FANOUT pins, so that
# the read trees and write selects join their group. The read side's bank
# select and the shared controls keep no label.
for {set pass 0} {$pass < 12} {incr pass} {
  set added {}
  foreach inst $unlabeled {
    if {[dict exists $labels $inst]} {
      continue
    }
    set votes [dict create]
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(BUFFER_LABEL_FANOUT)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $labels $neighbour]} {
          dict incr votes [dict get $labels $neighbour]
          incr total
        }
      }
    }
    set best ""
    set best_count 0
    dict for {label count} $votes {
      if {$count > $best_count} {
        set best $label
        set best_count $count
      }
    }
    if {$total > 0 && 3 * $best_count >= 2 * $total} {
      lappend added $inst $best
    }
  }
  foreach {inst label} $added {
    dict set labels $inst $label
  }
  if {![llength $added]} {
    break
  }
}

# Split each bank's box into quarters for its groups, with the last group,
# which holds the flags, in the corner nearest the read side
set read_x [expr {$core_x1 + [lindex $::env(BUFFER_READ_POINT) 0]}]
set read_y [expr {$core_y1 + [lindex $::env(BUFFER_READ_POINT) 1]}]
set bank_gap [expr {$::env(BUFFER_BANK_GAP) / 2.0}]
set group_gap [expr {$::env(BUFFER_GROUP_GAP) / 2.0}]
set boxes $::env(BUFFER_BANK_BOXES)
if {[llength $boxes] != 16} {
  utl::error FLW 957 "BUFFER_BANK_BOXES needs four boxes of four numbers."
}
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lrange $boxes [expr {4 * $bank}] [expr {4 * $bank + 3}]] x1 y1 x2 y2
  set x1 [expr {$core_x1 + $x1 + $bank_gap}]
  set y1 [expr {$core_y1 + $y1 + $bank_gap}]
  set x2 [expr {$core_x1 + $x2 - $bank_gap}]
  set y2 [expr {$core_y1 + $y2 - $bank_gap}]
  set middle_x [expr {($x1 + $x2) / 2.0}]
  set middle_y [expr {($y1 + $y2) / 2.0}]
  set flip_x [expr {$read_x < $middle_x}]
  set flip_y [expr {$read_y < $middle_y}]
  for {set group 0} {$group < $groups} {incr group} {
    set column [expr {($group % 2) ^ $flip_x}]
    set row [expr {($group / 2) ^ $flip_y}]
    set group_x1 [expr {$column ? $middle_x + $group_gap : $x1}]
    set group_x2 [expr {$column ? $x2 : $middle_x - $group_gap}]
    set group_y1 [expr {$row ? $middle_y + $group_gap : $y1}]
    set group_y2 [expr {$row ? $y2 : $middle_y - $group_gap}]

    # Fence the group's cells, and stop on a group whose entries or copies
    # are missing or which the box cannot hold at the placement density
    set label $bank,$group
    set region [odb::dbRegion_create $block buffer_${bank}_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($group_x1 * $dbu)}] [expr {round($group_y1 * $dbu)}] [expr {round($group_x2 * $dbu)}] [expr {round($group_y2 * $dbu)}]
    set cell_group [odb::dbGroup_create $region buffer_${bank}_$group]
    set members 0
    set copies 0
    set area 0.0
    dict for {inst inst_label} $labels {
      if {$inst_label eq $label} {
        $cell_group addInst $inst
        incr members
        if {[string match *g_group* [$inst getName]]} {
          incr copies
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
      }
    }
    set bits [expr {($group + 1) * $width / $groups - $group * $width / $groups}]
    if {![dict exists $entries $label] || [dict get $entries $label] != 32 * $bits || $copies == 0} {
      utl::error FLW 958 "Buffer group $label: [expr {[dict exists $entries $label] ? [dict get $entries $label] : 0}] entry flops and $copies copies."
    }
    set box_area [expr {($group_x2 - $group_x1) * ($group_y2 - $group_y1)}]
    set fill [expr {$area / $box_area}]
    puts [format "Region buffer_%d_%d: %.2f %.2f to %.2f %.2f um, %d cells, %d of them copies, %.1f um2 of %.1f um2 (%.1f%%)" \
      $bank $group $group_x1 $group_y1 $group_x2 $group_y2 $members $copies $area $box_area [expr {100.0 * $fill}]]
    if {$fill > $::env(PLACE_DENSITY)} {
      utl::error FLW 959 "Region buffer_${bank}_$group is filled beyond the placement density $::env(PLACE_DENSITY)."
    }
  }
}
set shared 0
foreach inst $unlabeled {
  if {![dict exists $labels $inst]} {
    incr shared
  }
}
puts "Buffer cells outside the regions: $shared shared, [llength [dict keys [dict filter $labels value *,shared]]] of the banks' clock gates and write rows"
