# Clock tree insertion and skew

# Stop with a reason when the run cannot be judged
proc give_up {reason} {
  puts "clock_report: $reason"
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
set corner [setting CLOCK_CORNER slow]
set mode [setting CLOCK_MODE func]
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  give_up "unknown corner '$corner', use slow, fast or typical"
}
set tag [dict get $tags $corner]
set odb [setting CLOCK_ODB ""]
if {![file exists $odb]} {
  give_up "missing database '$odb', set CLOCK_ODB to an .odb after the clock tree"
}

# Read the kit's views at the corner, and the slice views for the top
# The kit's SIMPLE views carry timing groups on output ports, which OpenSTA skips with a warning each.
suppress_message STA 1212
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
set libs [concat $libs [setting CLOCK_LIBS ""]]
foreach lib $libs {
  if {![file exists $lib]} {
    give_up "missing Liberty $lib"
  }
  read_liberty $lib
}

# Open the database
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
set root [file normalize [file dirname [info script]]/..]
set sdc [setting CLOCK_SDC $root/constraints/$design.sdc]
if {![file exists $sdc]} {
  give_up "missing constraints $sdc"
}
puts "Clock tree of $design in $odb, mode $mode, $corner corner"

# Annotate the wires, from SPEF where there is one
set spef [setting CLOCK_SPEF ""]
if {$spef ne ""} {
  if {![file exists $spef]} {
    give_up "missing $spef"
  }
  read_spef $spef
  puts "Parasitics from $spef"
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Read the constraints with the tree built
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) 0
set ::env(SDC_DRIVING_CELLS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the edge that clocks a register
# The kit names its falling-edge flops and low latches with an L after DFF or DL.
proc active_edge {master} {
  if {[regexp {^S?DFFL|^DLL} $master]} {
    return fall
  }
  return rise
}

# Take the midpoint of the early and late arrival of a pin's active edge
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Collect the register sinks of each clock, leaving out macros
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set time [arrival $pin [active_edge [get_property $cell ref_name]]]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_name $clock] registers] [list [get_full_name $pin] $time]
  }
}
puts "Register clock pins that no clock reaches in $mode: $unclocked"

# Collect the clock pins of SRAMs and slices, one group a macro kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set time [arrival $pin rise]
    if {$time eq ""} {
      puts "No clock arrives at [get_full_name $pin] in $mode"
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [list [get_name $clock] [$master getName]] [list [get_full_name $pin] $time]
    }
  }
}

# Print insertion and skew of each group
set failed 0
set fixed_bar [setting CLOCK_SKEW_MAX_PS ""]
puts [format "%-10s %-20s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew bar]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  if {![dict exists $sinks [list $clock registers]]} {
    puts "FAIL $clock reaches no register"
    set failed 1
    continue
  }
  if {$fixed_bar eq ""} {
    set bar [expr {0.05 * [get_property [get_clocks $clock] period]}]
  } else {
    set bar $fixed_bar
  }
  foreach key [lsort [dict keys $sinks [list $clock *]]] {
    set group [lindex $key 1]
    set times [lsort -real -index 1 [dict get $sinks $key]]
    set first [lindex $times 0]
    set last [lindex $times end]
    set sum 0.0
    foreach entry $times {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    set verdict [expr {$skew > $bar ? "FAIL" : "ok"}]
    puts [format "%-10s %-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %s" $clock $group [llength $times] [lindex $first 1] [expr {$sum / [llength $times]}] [lindex $last 1] $skew $bar $verdict]
    if {$skew > $bar} {
      puts "     earliest [lindex $first 0], latest [lindex $last 0]"
      set failed 1
    }
  }
}

# Measure the slew at every pin of the clock nets
set worst 0.0
set worst_pin ""
set pins 0
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      give_up "no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    incr pins
    set name [get_full_name $pin]
    lappend slews [list $name $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
}
if {$pins == 0} {
  give_up "no pins on clock nets"
}

# Hold the slews to a clock-path limit in the constraints, where one is set
set limit ""
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
close $file
if {$limit eq ""} {
  puts [format "No set_max_transition -clock_path in %s. Worst clock slew %.1f ps at %s, of %d pins" [file tail $sdc] $worst $worst_pin $pins]
} else {
  set over 0
  foreach entry $slews {
    lassign $entry name slew
    if {$slew > $limit} {
      puts [format "FAIL clock slew %.1f ps at %s, limit %s" $slew $name $limit]
      incr over
    }
  }
  puts [format "Clock slew limit %s ps: %d of %d pins over, worst %.1f ps at %s" $limit $over $pins $worst $worst_pin]
  if {$over} {
    set failed 1
  }
}

# Print the verdict
if {$failed} {
  puts "FAIL clock tree of $design, mode $mode, $corner corner"
  exit 1
}
puts "PASS clock tree of $design, mode $mode, $corner corner"
