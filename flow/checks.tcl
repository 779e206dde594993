# Flow checks that stop the run

# Read the constraints again and fail on any name that matches nothing, and
# on any endpoint or register that no constraint reaches. Before stitching,
# the scan inputs of the flops are still open and are let pass.
proc check_constraints {{stitched 1}} {
  utl::redirectStringBegin
  read_sdc $::env(ACL_SDC)
  set sdc_text [utl::redirectStringEnd]
  puts $sdc_text
  set misses [regexp -all -line -inline {^.*(not found|no valid objects).*$} $sdc_text]
  if {[llength $misses] > 0} {
    utl::error FLW 921 "Constraints name objects that do not exist:\n[join $misses \n]"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set setup_text [utl::redirectStringEnd]
  set faults {}
  set heading ""
  foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb heading]} {
      continue
    }
    if {$heading ne "" && [regexp {^  (\S+)$} $line -> pin]} {
      if {$stitched || ![string match */SI $pin]} {
        lappend faults "$heading: $pin"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 922 "check_setup finds [llength $faults] faults, first [lrange $faults 0 9]"
  }
  puts "Constraint check: every name matches, every endpoint and register is constrained"
}

# Fail on a macro that is unplaced, loose, off grid, outside the core, on a
# blockage or over another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "$name lies on a placement blockage"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 931 "Illegal macros:\n[join $faults \n]"
  }
  puts "Macro check: [llength $macros] macros placed, fixed and legal"
}

# Fail on any supply pin without a net, or a supply net that the grid
# leaves open. Until the cells are legal only the grid itself is checked.
proc check_supplies {{placed 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 941 "[llength $open] supply pins are unconnected, first [lindex $open 0]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$placed ? "" : "-floorplanning"}]
      if {![check_power_grid -net [$net getName] {*}$options]} {
        utl::error FLW 942 "Supply net [$net getName] fails check_power_grid."
      }
    }
  }
  puts "Supply check: every supply pin is on a net, every supply net is whole"
}
