# Power of one level on a simulated workload

# Stop with a reason when the run cannot be judged
proc give_up {reason} {
  puts "power_table: $reason"
  exit 2
}

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "no $name in the environment"
  }
  return $default
}

# Print one report between markers, for scripts/power_table.py
proc section {name command} {
  sta::redirect_string_begin
  uplevel 1 $command
  set text [sta::redirect_string_end]
  puts "== begin $name"
  puts -nonewline $text
  puts "== end $name"
}

# Pick the level and the mode
set level [setting POWER_LEVEL]
set mode [setting POWER_MODE func]
if {$level ni {block slice top}} {
  give_up "unknown level '$level', use block, slice or top"
}
if {$mode ni {func func_off}} {
  give_up "unknown mode '$mode', use func or func_off"
}
set vcd [setting POWER_VCD]
set scope [setting POWER_SCOPE]
set root [file normalize [file dirname [info script]]/..]
set top_netlist [setting POWER_TOP_NETLIST none]
set slice_netlist [setting POWER_SLICE_NETLIST none]
set top_spef [setting POWER_TOP_SPEF none]
set slice_spef [setting POWER_SLICE_SPEF none]
set slice_lib [setting POWER_SLICE_LIB none]
switch $level {
  block {set needed [list $top_netlist $slice_netlist $top_spef $slice_spef]}
  slice {set needed [list $slice_netlist $slice_spef]}
  top {set needed [list $top_netlist $top_spef $slice_lib]}
}
foreach file [concat $needed [list $vcd]] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}
puts "Power of $level in $mode at TT"
puts "  activity $vcd, scope $scope"

# Read the kit's typical views and the SRAMs' only views
# The kit's SIMPLE views carry timing groups on output ports, which OpenSTA skips with a warning each.
suppress_msg 1212
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libs $lib_dir/$memory.lib
}
if {$level eq "top"} {
  lappend libs $slice_lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    give_up "missing Liberty $lib"
  }
  read_liberty $lib
}
puts "Read [llength $libs] Liberty files"

# Link the level
# Physical cells have no Liberty view and are linked as black boxes, one warning each, so the
# warning is silenced and logic cells without a view are found below.
suppress_msg 198
if {$level in {block slice}} {
  read_verilog $slice_netlist
}
if {$level in {block top}} {
  read_verilog $top_netlist
}
set design [expr {$level eq "slice" ? "acl_slice" : "kantele_acl"}]
if {![link_design $design]} {
  give_up "$design does not link"
}
set slices {}
if {$level ne "slice"} {
  foreach cell [get_cells -quiet -filter "ref_name == acl_slice" *] {
    lappend slices [get_full_name $cell]
  }
  set slices [lsort $slices]
  if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    give_up "slice instances are '$slices', wanted u_slice0 to u_slice3"
  }
}

# Stop on a logic cell without a Liberty view
set cells 0
set missing {}
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr cells
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr missing $master
  }
  if {[regexp {^fake(ram|regfile)} $master]} {
    lappend srams [get_full_name $cell]
    puts "SRAM [get_full_name $cell] $master"
  }
}
if {[dict size $missing]} {
  give_up "cells without a Liberty view: $missing"
}
puts "Linked $design with $cells cells, [llength $srams] SRAMs, slices '$slices'"

# Keep the parts to report in a name of their own, since the constraints set globals such as memories
set power_parts [concat $slices $srams]

# Read the parasitics, one copy of the slice's under each instance
if {$level in {block top}} {
  read_spef $top_spef
}
if {$level eq "block"} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
if {$level eq "slice"} {
  read_spef $slice_spef
}

# Read the constraints of the mode with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) 0
set ::env(SDC_DRIVING_CELLS) 1
set ::clock_tree_built 1
read_sdc $root/constraints/[expr {$level eq "slice" ? "acl_slice" : "kantele_acl"}].sdc
set_propagated_clock [all_clocks]

# Read the simulated activity
read_vcd -scope $scope $vcd

# Report the annotation, the power and its parts
section annotation {report_activity_annotation}
section power {report_power -digits 6}
if {[llength $power_parts]} {
  section instances {report_power -digits 6 -instances [get_cells $power_parts]}
}
puts "power_table: done"
