# Clock leaf what-if on a routed level

# Runs in sta on a netlist written from a routed database and its
# extracted parasitics. Every leaf of the core clock (the register and
# SRAM clock pins on one net) is moved to a target arrival by an assigned
# delay on its driver, and the register spread and the worst paths are
# printed before and after. The move is ideal: it has no wire and no cell,
# and where a leaf's driver also feeds tree cells, their branches move
# with it. No layout changes.

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc give_up {reason} {
  puts "clock_whatif: $reason"
  exit 2
}

# Read the kit's views at the corner, and the slice's views for the top
set corner [setting WHATIF_CORNER slow]
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  give_up "unknown corner '$corner', use slow, fast or typical"
}
set tag [dict get $tags $corner]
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
set libs [concat $libs [setting WHATIF_LIBS ""]]
foreach file [concat $libs [list [setting WHATIF_NETLIST ""] [setting WHATIF_SPEF ""]]] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}
foreach lib $libs {
  read_liberty $lib
}

# Link the netlist and read its parasitics and constraints
set design [setting WHATIF_DESIGN kantele_acl]
read_verilog $::env(WHATIF_NETLIST)
link_design $design
read_spef $::env(WHATIF_SPEF)
set root [file normalize [file dirname [info script]]/..]
set ::env(SIGNOFF_MODE) [setting WHATIF_MODE func]
set ::env(SCAN_EN_FREE) 0
set ::env(SDC_DRIVING_CELLS) 1
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc
set_propagated_clock [all_clocks]

# Take the midpoint of a clock pin's early and late rising arrival
proc midpoint {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Core clock pins of the level's own registers and SRAMs, each with its net
proc clock_sinks {registers_only} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match acl_slice* $master] || ($registers_only && [string match fake* $master])} {
      continue
    }
    if {"core_clk" ni [get_name [get_property $pin clocks]]} {
      continue
    }
    set time [midpoint $pin]
    if {$time ne ""} {
      lappend sinks [list [get_full_name [get_nets -of_objects $pin]] $time]
    }
  }
  return $sinks
}

# Print the registers' spread and the worst paths
proc report_state {title} {
  set times [lsort -real [lmap sink [clock_sinks 1] {lindex $sink 1}]]
  set count [llength $times]
  puts [format "%s: %d registers from %.1f to %.1f ps (%.1f ps), 1st percentile %.1f, 99th %.1f, mean %.1f" \
    $title $count [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
    [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count * 99 / 100}]] [expr {[tcl::mathop::+ {*}$times] / $count}]]
  puts [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $title [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set ingress [lindex [find_timing_paths -path_delay max -from [get_ports -quiet in_*] -group_path_count 1] 0]
  if {$ingress ne ""} {
    puts [format "%s: ingress %.1f ps at %s" $title [get_property $ingress slack] [get_full_name [get_property $ingress endpoint]]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count [setting WHATIF_PATHS 8] -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%s: %7.1f ps %s to %s" $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_state "as built"

# Mean arrival of each leaf, and the target: WHATIF_TARGET ps, or the leaf
# at WHATIF_PERCENTILE of the leaves' means
set leaves {}
foreach sink [clock_sinks 0] {
  dict lappend leaves {*}$sink
}
set means {}
dict for {net times} $leaves {
  dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set sorted [lsort -real [dict values $means]]
set target [setting WHATIF_TARGET ""]
if {$target eq ""} {
  set target [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * [setting WHATIF_PERCENTILE 100] / 100.0))}]]
}
puts [format "Leaves: %d, means from %.1f to %.1f ps, target %.1f ps" [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target]

# Move each leaf by its driver's rising arc
set moved 0
dict for {net mean} $means {
  set change [expr {$target - $mean}]
  if {abs($change) < 1.0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
  set from [get_pins [get_full_name $cell]/$input]
  set late [expr {[get_property $driver arrival_max_rise] - [get_property $from arrival_max_rise] + $change}]
  set early [expr {[get_property $driver arrival_min_rise] - [get_property $from arrival_min_rise] + $change}]
  set_assigned_delay -cell -from $from -to $driver -rise -max $late
  set_assigned_delay -cell -from $from -to $driver -rise -min $early
  incr moved
}
puts "Leaves moved: $moved"
report_state "moved"
