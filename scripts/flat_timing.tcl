# Flat timing across both levels

# Stop with a reason when the run cannot be judged
proc give_up {reason} {
  puts "flat_timing: $reason"
  exit 2
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Pick the corner and the mode
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  give_up "unknown corner '$corner', use slow or fast"
}
if {$mode ni {func func_off shift}} {
  give_up "unknown mode '$mode', use func, func_off or shift"
}
set tag [dict get $tags $corner]

# Find the netlists and parasitics of both levels
set root [setting FLAT_ROOT [file normalize [file dirname [info script]]/..]]
set top_dir [setting FLAT_TOP_DIR $root/build/signoff/kantele_acl]
set slice_dir [setting FLAT_SLICE_DIR $root/build/signoff/acl_slice]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_dir/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
set slice_spef [setting FLAT_SLICE_SPEF $slice_dir/parasitics/$corner.spef]
set sdc [setting FLAT_SDC $root/constraints/kantele_acl.sdc]
foreach file [list $top_netlist $slice_netlist $sdc] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}

# Accept a missing parasitics file only when it is named 'none', and never pass such a run
set complete 1
foreach file [list $top_spef $slice_spef] {
  if {$file eq "none"} {
    set complete 0
  } elseif {![file exists $file]} {
    give_up "missing $file"
  }
}
puts "Flat timing of kantele_acl, mode $mode, $corner corner"
puts "  top   $top_netlist"
puts "        $top_spef"
puts "  slice $slice_netlist"
puts "        $slice_spef"

# Read the kit's views at the corner
# The kit's SIMPLE views carry timing groups on output ports, which OpenSTA skips with a warning each.
suppress_msg 1212
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $flavour $tag]
  }
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libs $lib_dir/$memory.lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    give_up "missing Liberty $lib"
  }
  read_liberty $lib
}
puts "Read [llength $libs] Liberty files"

# Link the slice netlist under the top
# Physical cells have no Liberty view and are linked as black boxes, one warning each, so the
# warning is silenced and logic cells without a view are found below.
suppress_msg 198
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design kantele_acl]} {
  give_up "kantele_acl does not link"
}
set slices {}
foreach cell [get_cells -quiet -filter "ref_name == acl_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  give_up "slice instances are '$slices', wanted u_slice0 to u_slice3"
}

# Stop on a logic cell without a Liberty view, which would be linked as a black box
set cells 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr cells
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr missing $master
  }
}
if {[dict size $missing]} {
  give_up "cells without a Liberty view: $missing"
}
puts "Linked kantele_acl with $cells cells, slices $slices"

# Read the parasitics, the top's and one copy of the slice's under each instance
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$slice_spef ne "none"} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  give_up "no count of unannotated drivers in the annotation report"
}

# Leave out drivers whose nets load nothing, such as unused bits of the ingress bus
set loaded {}
set partial {}
set group loaded
foreach line [lrange $annotation 1 end] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line]} {
    set group partial
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no pin $name from the annotation report"
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  if {[$edges has_next]} {
    lappend $group $name
  }
  $edges finish
}
puts "Unannotated drivers: $unannotated, of which [llength $loaded] with loads. Partly annotated with loads: [llength $partial]"
if {$complete && [llength $loaded] + [llength $partial] > 0} {
  puts "  [lrange [concat $loaded $partial] 0 19]"
  give_up "[llength $loaded] loaded drivers have no parasitics and [llength $partial] only part"
}

# Read the constraints as sign-off does, with the tree built
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) 0
set ::env(SDC_DRIVING_CELLS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

# List the clocks as read
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
puts "Clocks: [lsort $clocks]"

# Report the worst path and the totals of each side
set failed 0
set results {}
foreach side {max min} name {setup hold} {
  set slack [worst_slack -$side]
  if {abs($slack) >= 1e20} {
    give_up "no constrained $name paths found"
  }
  set violations [sta::endpoint_violation_count $side]
  set total [total_negative_slack -$side]
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
  puts [format "%-5s worst %8.1f ps  total %10.1f ps  %d violating endpoints" $name $slack $total $violations]
  lappend results [list $name $slack $violations]
  if {$slack < 0} {
    set failed 1
  }
}

# Print the verdict
foreach result $results {
  lassign $result name slack violations
  puts [format "%-6s %-8s %-5s %8.1f ps %6d" $mode $corner $name $slack $violations]
}
if {!$complete} {
  puts "INCOMPLETE flat timing of $mode at $corner: parasitics of a level were not read"
  exit 3
}
if {$failed} {
  puts "FAIL flat timing of $mode at $corner"
  exit 1
}
puts "PASS flat timing of $mode at $corner"
