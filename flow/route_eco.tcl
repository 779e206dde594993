# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl

set eco_step [expr {[info exists ::env(ROUTE_ECO_STEP_NAME)] ? $::env(ROUTE_ECO_STEP_NAME) : "stage"}]
set eco_script $::env(FLOW_SCRIPTS)/route_eco.tcl
set ::env(ROUTE_REPAIR_STEP) procedures
source $::env(FLOW_SCRIPTS)/post_route_repair.tcl
unset ::env(ROUTE_REPAIR_STEP)

# Each pass reads the layout that the one before routed, the first the
# repair round's
proc eco_pass_files {pass} {
  set ::eco_pass $pass
  set ::eco_round eco$pass
  if {$pass == 1} {
    set ::eco_round_input $::env(RESULTS_DIR)/[expr {[info exists ::env(ROUTE_ECO_INPUT)] ? $::env(ROUTE_ECO_INPUT) : "5_4_route_repair.odb"}]
  } else {
    set ::eco_round_input [round_odb eco[expr {$pass - 1}]]
  }
  set ::eco_input $::env(RESULTS_DIR)/5_5_route_eco_input_$pass.odb
  set ::eco_spef [file rootname $::eco_input].spef
}
eco_pass_files [expr {[info exists ::env(ROUTE_ECO_PASS)] ? $::env(ROUTE_ECO_PASS) : 1}]

# The passes that line up the clock leaves first (ROUTE_ECO_LEAF_PASS, a
# list, empty for none)
proc leaf_pass {} {
  return [expr {[info exists ::env(ROUTE_ECO_LEAF_PASS)] && $::eco_pass in $::env(ROUTE_ECO_LEAF_PASS)}]
}

proc eco_file {name} {
  return $::env(OBJECTS_DIR)/route_eco_${::eco_pass}_$name.txt
}

proc write_list {name items} {
  set file [open [eco_file $name] w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc read_list {name} {
  set path [eco_file $name]
  if {![file exists $path]} {
    utl::error FLW 990 "Route ECO: $path was not written."
  }
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $items ""]
}

# Place of a pin or port in microns
proc pin_place {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set xy [$iterm getAvgXY]
  if {![lindex $xy 0]} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
}

proc distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Open the layout as sign-off times it: one corner's libraries, the
# extracted parasitics, then the project's SDC in one mode with scan_en
# held
proc open_signoff_view {corner mode} {
  # The kit's clock gate gives its CLK to GCLK arc a condition on ENA and
  # SE. OpenSTA then passes no edge through a gate whose SE the shift mode
  # holds at 1, and leaves every register behind it untimed, where
  # sign-off times them. A run-time copy of each library without the
  # condition is read in its place.
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $lib] eq ".lib"} {
      set file [open $lib]
      set text [read $file]
      close $file
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$count > 0} {
        set lib $::env(OBJECTS_DIR)/route_eco_[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
        puts "Route ECO: [file tail $lib] read without the clock gate's arc condition ($count arcs)"
      }
    }
    read_liberty $lib
  }
  read_db $::eco_input
  set block [ord::get_db_block]
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\_" $name] >= 0} {
      $object rename [string map {"\\_" "_"} $name]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The leaf pass's new clock nets have no wires yet: they keep the
  # placement estimate, and every other net the extracted parasitics
  if {[leaf_pass]} {
    estimate_parasitics -placement
  }
  read_spef $::eco_spef
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 0
  set ::env(SCAN_IN_BUDGET) 0
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(ACL_SDC)
  set_propagated_clock [all_clocks]
  puts "Route ECO: $mode at $corner, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# A repeater that a repair inserted, which this stage may remove
proc removable {inst} {
  set name [get_full_name $inst]
  foreach pattern $::env(ROUTE_ECO_REMOVABLE) {
    if {[string match $pattern $name]} {
      return [get_property [get_lib_cells -of_objects $inst] is_buffer]
    }
  }
  return 0
}

# Analysis: hold endpoints short of the margin at the fast corner. The
# shift mode times the functional D pins too, since the flops' Liberty
# gives their hold arc no scan enable condition.
proc analyze_hold {mode} {
  set items {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $::env(ROUTE_ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    lappend items [list [get_full_name $pin] [get_property $path slack] $mode]
  }
  puts "Route ECO: $mode at the fast corner, [llength $items] hold endpoints under $::env(ROUTE_ECO_HOLD_MARGIN) ps"
  write_list hold_$mode $items
}

# Analysis: repeater chains with a detour on paths short of setup, the
# setup slack of the hold pins, and clock pins over the slew bound.
# Global route's repair buffers the long nets over the slices, and its
# legalization, which may move a cell 120 um, puts those repeaters on the
# nearest free rows, far off the net's way. A chain whose way through its
# repeaters is ROUTE_ECO_DETOUR times the shortest way or more is buffered
# again on the shortest way.
proc analyze_setup {} {
  eco_geometry
  set chains {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $::env(ROUTE_ECO_SETUP_MARGIN)] {
    # The path's cells in order, each with its input and output pin
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      set previous_cell [expr {$previous eq "" ? "" : [get_cells -quiet -of_objects $previous]}]
      if {$cell ne "" && $previous_cell ne "" && [get_property $pin direction] eq "output"
          && [get_full_name $cell] eq [get_full_name $previous_cell]} {
        lappend stages [list [get_cells -of_objects $pin] $previous $pin]
      }
      set previous $pin
    }
    # Runs of removable repeaters whose outputs each drive one pin
    set run {}
    set before ""
    foreach stage [concat $stages [list {}]] {
      lassign $stage inst input output
      set keep [expr {$inst eq "" || ![removable $inst]
        || [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1}]
      if {!$keep} {
        if {![llength $run]} {
          set before [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
        lappend run $stage
        continue
      }
      if {[llength $run] && $before ne ""} {
        set last_output [lindex $run end 2]
        set after [get_pins -of_objects [get_nets -of_objects $last_output] -filter "direction == input"]
        set names [lmap item $run {get_full_name [lindex $item 0]}]
        set way 0.0
        set from [pin_place $before]
        set here $from
        foreach item $run {
          set way [expr {$way + [distance $here [pin_place [lindex $item 1]]]}]
          set here [pin_place [lindex $item 2]]
        }
        set to [pin_place $after]
        set way [expr {$way + [distance $here $to]}]
        set straight [path_length [channel_path $from $to]]
        set overlap 0
        foreach name $names {
          if {[dict exists $seen $name]} {
            set overlap 1
          }
        }
        if {$straight > 0 && $way >= $::env(ROUTE_ECO_DETOUR) * $straight
            && $way - $straight >= $::env(ROUTE_ECO_DETOUR_MIN) && !$overlap} {
          foreach name $names {
            dict set seen $name 1
          }
          lappend chains [list [get_full_name $before] [get_full_name $after] $names \
            [format %.1f $way] [format %.1f $straight] [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      set run {}
    }
  }
  puts "Route ECO: [llength $chains] repeater chains with a detour on paths under $::env(ROUTE_ECO_SETUP_MARGIN) ps of setup"

  # Pins over the slew bound, each with the removable repeaters that
  # drive it one to one back to the first other driver. Their way is
  # buffered again through the channels, whatever its detour.
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set slew_chains 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [dict exists $seen "pin $name"]} {
      continue
    }
    set names {}
    set load $pin
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
      if {![removable $cell] || $fanout != 1 || [dict exists $seen [get_full_name $cell]]} {
        break
      }
      set names [linsert $names 0 [get_full_name $cell]]
      set load [buffer_input $cell]
    }
    # Leave a pin whose driver or load is in a chain already taken
    if {$driver eq "" || [dict exists $seen [get_full_name [get_cells -of_objects $driver]]]
        || [dict exists $seen [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    foreach cell $names {
      dict set seen $cell 1
    }
    dict set seen "pin $name" 1
    set from [pin_place $driver]
    set here $from
    set way 0.0
    foreach cell $names {
      set way [expr {$way + [distance $here [pin_place [buffer_input [get_cells $cell]]]]}]
      set here [pin_place [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
    }
    set way [expr {$way + [distance $here [pin_place $pin]]}]
    set length [path_length [channel_path $from [pin_place $pin]]]
    lappend chains [list [get_full_name $driver] $name $names [format %.1f $way] [format %.1f $length] \
      "slew $slew" $name]
    incr slew_chains
  }
  puts "Route ECO: $slew_chains pins over the slew limit with their repeaters"
  write_list chains $chains
  if {$::eco_pass >= $::env(ROUTE_ECO_SIZE_PASS)} {
    analyze_sizing $seen
  } else {
    write_list sizes {}
  }

  # Functional setup slack at each pin that a mode's hold asks to delay,
  # and the slack that the pin's paths from input ports leave once they
  # keep ROUTE_ECO_INPUT_MARGIN more. Flat timing of both levels takes the
  # port budgets from the mean over the slices' registers too, which
  # stands later than the top's alone, so an input path needs that much
  # more setup than this view shows.
  set input_margin [expr {[info exists ::env(ROUTE_ECO_INPUT_MARGIN)] ? $::env(ROUTE_ECO_INPUT_MARGIN) : 0}]
  set slacks {}
  set input_pins 0
  foreach mode $::env(ROUTE_ECO_HOLD_MODES) {
    foreach item [read_list hold_$mode] {
      set name [lindex $item 0]
      if {![dict exists $slacks $name]} {
        set pin [get_pins $name]
        set slack [get_property $pin slack_max]
        set kept $slack
        if {$input_margin > 0} {
          set path [lindex [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $pin] 0]
          if {$path ne "" && [get_property $path slack] - $input_margin < $kept} {
            set kept [expr {[get_property $path slack] - $input_margin}]
            incr input_pins
          }
        }
        dict set slacks $name [list $slack $kept]
      }
    }
  }
  puts "Route ECO: [dict size $slacks] hold pins, $input_pins of them bound by the input margin of $input_margin ps"
  write_list setup_at_hold_pins [lmap {name slack} $slacks {list $name {*}$slack}]

  # Clock pins of the registers and macros over the slew bound
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ROUTE_ECO_CLOCK_SLEW)} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      lappend pins [list [get_full_name $pin] [format %.1f $slew] [get_full_name $driver]]
    }
  }
  puts "Route ECO: [llength $pins] clock pins over $::env(ROUTE_ECO_CLOCK_SLEW) ps at the slow corner"
  write_list clock_pins $pins
}

# Stronger or faster versions of a gate: the same function at the same
# or a larger drive, in RVT or LVT, never back from LVT, by area
proc size_candidates {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L)$} $master -> family drive variant vt]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|DECAP|FILL|TAP)} $family]} {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
    set name [get_property $lib_cell name]
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L)$} $name -> other_family other_drive other_variant other_vt]
        || $other_family ne $family || $other_drive < $drive || $name eq $master
        || ($vt eq "L" && $other_vt eq "R")} {
      continue
    }
    lappend found [list $name [get_property $lib_cell area]]
  }
  return [lrange [lmap item [lsort -real -index 1 $found] {lindex $item 0}] 0 3]
}

# A pin or a port by name
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Analysis: drive strength on the paths still short of setup. Each
# endpoint's worst path is tried with stronger or faster versions of its
# slowest gates on sign-off's parasitics, and the swap that gains most is
# kept, a few times an endpoint, where the design's worst slack does not
# fall. Repeaters that this pass replaces and hold buffers stay as they
# are. Sizing comes after the first pass, once the long ways are final.
proc analyze_sizing {seen} {
  # The slices' timing views are written without the 5% derates, so a path
  # that starts or ends at a slice pin must keep a larger margin
  set block_margin [expr {$::env(ROUTE_ECO_SETUP_MARGIN) + $::env(ROUTE_ECO_SLICE_MARGIN)}]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max $block_margin] {
    set margin $::env(ROUTE_ECO_SETUP_MARGIN)
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property [get_lib_cells -of_objects $cell] name] eq $::env(SLICE_DELAY_BLOCK)} {
        set margin $block_margin
      }
    }
    if {[get_property $path slack] < $margin && [llength $endpoints] < $::env(ROUTE_ECO_SIZE_ENDPOINTS)} {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] $margin]
    }
  }
  set swaps {}
  set tried 0
  foreach item $endpoints {
    lassign $item endpoint margin
    set target [pin_or_port $endpoint]
    for {set move 0} {$move < $::env(ROUTE_ECO_SIZE_MOVES)} {incr move} {
      set path [lindex [find_timing_paths -path_delay max -to $target] 0]
      set slack [get_property $path slack]
      if {$slack >= $margin} {
        break
      }
      # The path's slowest gates
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output"} {
          set name [get_full_name $cell]
          if {![dict exists $seen $name] && ![string match route_eco_hold* $name] && ![string match hold* $name]} {
            lappend stages [list $name [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      set stages [lrange [lsort -real -decreasing -index 1 $stages] 0 $::env(ROUTE_ECO_SIZE_STAGES)-1]
      set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
      set best ""
      set best_slack [expr {$slack + 0.5}]
      foreach stage $stages {
        set inst [get_cells [lindex $stage 0]]
        set current [get_property [get_lib_cells -of_objects $inst] name]
        foreach candidate [size_candidates $inst] {
          replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
          incr tried
          set new [get_property $target slack_max]
          set new_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
          if {$new > $best_slack && ($new_worst >= $worst - 0.5 || $new_worst >= $::env(ROUTE_ECO_SETUP_MARGIN))} {
            set best [list [lindex $stage 0] $current $candidate]
            set best_slack $new
          }
          replace_cell $inst [lindex [get_lib_cells */$current] 0]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best name current candidate
      replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
      lappend swaps [list $name $candidate]
      puts "Route ECO: $name from $current to $candidate, [format %.1f $slack] to [format %.1f $best_slack] ps at $endpoint"
    }
  }
  puts "Route ECO: [llength $swaps] gates sized on [llength $endpoints] endpoints under $::env(ROUTE_ECO_SETUP_MARGIN) ps,\
    or $block_margin ps at a slice pin ($tried trials),\
    setup now [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  write_list sizes $swaps
}

# Geometry of the ways between the slices. A top net crosses a slice
# upright on M7, which the slices leave free, but hardly ever sideways:
# the slices' straps and wires fill most of M4 and M6 over them, and
# global route sent such runs round through the channels (the command data
# of build ndr crossed u_slice0 at y 214 um by way of the channel at y
# 144 um, and reached 1,116 ps of slew). Every horizontal run of a way
# therefore goes through a channel, the north pocket or the bands.
# Repeaters stand off the slices, the SRAMs and the placement blockages.
proc eco_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ::eco_grid 2.0
  set ::eco_nx [expr {int([$die xMax] / $dbu / $::eco_grid)}]
  set ::eco_ny [expr {int([$die yMax] / $dbu / $::eco_grid)}]
  set halo $::env(ROUTE_ECO_MACRO_HALO)
  set ::eco_no_place {}
  set crossings {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lassign $area x0 y0 x1 y1
    lappend ::eco_no_place [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {[[$inst getMaster] getName] eq $::env(SLICE_DELAY_BLOCK)} {
      lappend crossings $area
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend ::eco_no_place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  array unset ::eco_upright
  foreach area $crossings {
    lassign $area x0 y0 x1 y1
    for {set i [expr {int($x0 / $::eco_grid)}]} {$i <= int($x1 / $::eco_grid)} {incr i} {
      for {set j [expr {int($y0 / $::eco_grid)}]} {$j <= int($y1 / $::eco_grid)} {incr j} {
        set x [expr {($i + 0.5) * $::eco_grid}]
        set y [expr {($j + 0.5) * $::eco_grid}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set ::eco_upright([expr {$i + $j * $::eco_nx}]) 1
        }
      }
    }
  }
}

proc placeable {x y} {
  foreach box $::eco_no_place {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The shortest way from one point to another on the grid, upright only
# over the slices, as a list of points, or nothing
proc channel_path {from to} {
  set nx $::eco_nx
  set ny $::eco_ny
  lassign $from x0 y0
  lassign $to x1 y1
  set start [expr {min($nx - 1, int($x0 / $::eco_grid)) + min($ny - 1, int($y0 / $::eco_grid)) * $nx}]
  set goal [expr {min($nx - 1, int($x1 / $::eco_grid)) + min($ny - 1, int($y1 / $::eco_grid)) * $nx}]
  array set parent [list $start -1]
  set front [list $start]
  while {[llength $front] && ![info exists parent($goal)]} {
    set next {}
    foreach node $front {
      set i [expr {$node % $nx}]
      set j [expr {$node / $nx}]
      set sideways [expr {![info exists ::eco_upright($node)]}]
      set moves {}
      if {$j > 0} { lappend moves [expr {$node - $nx}] }
      if {$j < $ny - 1} { lappend moves [expr {$node + $nx}] }
      if {$sideways && $i > 0} { lappend moves [expr {$node - 1}] }
      if {$sideways && $i < $nx - 1} { lappend moves [expr {$node + 1}] }
      foreach other $moves {
        if {[info exists parent($other)]} {
          continue
        }
        # No horizontal step into a slice either
        if {abs($other - $node) == 1 && [info exists ::eco_upright($other)]} {
          continue
        }
        set parent($other) $node
        lappend next $other
      }
    }
    set front $next
  }
  if {![info exists parent($goal)]} {
    return {}
  }
  set points {}
  for {set node $goal} {$node >= 0} {set node $parent($node)} {
    lappend points [list [expr {($node % $nx + 0.5) * $::eco_grid}] [expr {($node / $nx + 0.5) * $::eco_grid}]]
  }
  return [lreverse $points]
}

proc path_length {points} {
  return [expr {max(0, [llength $points] - 1) * $::eco_grid}]
}

# Repeaters along a way, evenly spaced at most a step apart, each on the
# placeable point of the way nearest its place, and one beside a driver
# that is no buffer. Returns whether the way could be covered, and the
# points.
proc repeater_points {points step weak} {
  set placed {}
  set count [llength $points]
  set first 0
  if {$weak} {
    for {set index 0} {$index < $count && $index * $::eco_grid <= 10} {incr index} {
      if {[placeable {*}[lindex $points $index]]} {
        lappend placed [lindex $points $index]
        set first $index
        break
      }
    }
  }
  set length [expr {($count - 1 - $first) * $::eco_grid}]
  set repeaters [expr {max(0, int(ceil($length / $step)) - 1)}]
  set reach [expr {int($step * 0.75 / $::eco_grid)}]
  set longest [expr {int($::env(ROUTE_ECO_STEP_MAX) / $::eco_grid)}]
  set last $first
  for {set number 1} {$number <= $repeaters} {incr number} {
    set target [expr {$first + int(round(($count - 1 - $first) * $number / double($repeaters + 1)))}]
    set best -1
    for {set offset 0} {$offset <= $reach && $best < 0} {incr offset} {
      foreach index [list [expr {$target - $offset}] [expr {$target + $offset}]] {
        if {$best < 0 && $index > $first && $index < $count - 1 && [placeable {*}[lindex $points $index]]} {
          set best $index
        }
      }
    }
    if {$best < 0 || $best - $last > $longest} {
      return [list 0 $placed]
    }
    lappend placed [lindex $points $best]
    set last $best
  }
  if {$count - 1 - $last > $longest} {
    return [list 0 $placed]
  }
  return [list 1 $placed]
}

# The cell that drives a pin's net
proc pin_driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# The input pin of a buffer
proc buffer_input {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# Legalize the new and changed cells with every unchanged cell locked,
# and take the wires off every net with a changed cell or a changed pin
# list, as the repair round does. Returns the number of cells added and
# of nets to route again: changed, over changed cells and with pins out
# of the router's reach.
proc settle_edits {cells_before nets_before} {
  set block [ord::get_db_block]
  # Lock every unchanged cell while the new ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed $name $inst
    } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $changed $inst_name]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {!$touched && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} {
      continue
    }
    take_wires_off $net
    incr rerouted
  }
  set covering [take_wires_off_over_cells $changed]
  set unreachable [take_wires_off_unreachable_pins]
  return [list $added $rerouted $covering $unreachable]
}

# Edit session
proc edit_step {} {
  set start [clock seconds]
  open_layout $::eco_input
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  lassign [layout_snapshot] nets_before cells_before
  set cell_count [dict size $cells_before]
  global_route -start_incremental

  eco_geometry

  # Straighten the repeater chains
  set step $::env(ROUTE_ECO_STEP)
  set repeater_area [get_property [lindex [get_lib_cells */$::env(ROUTE_ECO_REPEATER)] 0] area]
  set removed_total 0
  set repeaters 0
  set chains_done 0
  foreach chain [read_list chains] {
    lassign $chain before after names way straight slack endpoint
    set insts {}
    foreach name $names {
      set inst [get_cells -quiet $name]
      if {$inst eq ""} {
        utl::error FLW 991 "Route ECO: repeater $name is not in the layout."
      }
      lappend insts $inst
    }
    set from [pin_place [get_pins $before]]
    set to [pin_place [get_pins $after]]
    # The shortest way, with a repeater beside a driver weaker than the
    # repeater
    set driver_cell [get_cells -quiet -of_objects [get_pins $before]]
    set weak 1
    if {$driver_cell ne ""} {
      set driver_lib [get_lib_cells -of_objects $driver_cell]
      set weak [expr {![get_property $driver_lib is_buffer] || [get_property $driver_lib area] < $repeater_area}]
    }
    lassign [repeater_points [channel_path $from $to] $step $weak] found placed
    if {!$found} {
      puts "Route ECO: chain [join $names { }] kept: no way from $from to $to with free sites every $step um"
      continue
    }
    # Take the repeaters out in the database, and hang the load on the
    # driver's net. The resizer's remove_buffers stops here with GRT-0703
    # under the incremental global route, as setup repair's buffer
    # removal does in the repair round.
    set count [llength $insts]
    if {$count == 0 && ![llength $placed]} {
      puts "Route ECO: $after kept: its way from $before needs no repeater"
      continue
    }
    if {$count > 0} {
      set load [sta::sta_to_db_pin [get_pins $after]]
      set first [sta::sta_to_db_inst [lindex $insts 0]]
      set driver_net "NULL"
      foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal]} {
          set driver_net [$iterm getNet]
        }
      }
      if {$driver_net eq "NULL"} {
        utl::error FLW 992 "Route ECO: repeater [lindex $names 0] has no input net."
      }
      $load disconnect
      foreach inst $insts {
        set inst [sta::sta_to_db_inst $inst]
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      $load connect $driver_net
    }
    incr removed_total $count
    # Repeaters from the load back to the driver
    set load [get_pins $after]
    foreach point [lreverse $placed] {
      set index [incr ::eco_repeater_index]
      insert_buffer -buffer_cell $::env(ROUTE_ECO_REPEATER) -load_pins $load -location $point \
        -buffer_name route_eco_repeater_$index -net_name route_eco_repeater_net_$index
      # insert_buffer appends a number to the names, so the new repeater
      # is found as the load's driver
      set load [buffer_input [pin_driver_cell $load]]
      incr repeaters
    }
    incr chains_done
    puts "Route ECO: chain of [llength $names] repeaters from $before to $after ($way um for $straight um,\
      slack $slack ps at $endpoint) replaced by [llength $placed] on the way through the channels"
  }

  # Size the gates that the analysis chose
  set sized 0
  foreach item [read_list sizes] {
    lassign $item name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr sized
  }
  puts "Route ECO: $sized gates sized"

  # Delay the pins short of hold in any mode, where setup pays for it
  set need {}
  foreach mode $::env(ROUTE_ECO_HOLD_MODES) {
    foreach item [read_list hold_$mode] {
      lassign $item name slack
      if {![dict exists $need $name] || $slack < [dict get $need $name]} {
        dict set need $name $slack
      }
    }
  }
  # Each pin's setup slack, and the slack that its input paths leave
  # with the input margin kept: the second pays for the buffers where it
  # can, and the first where only it clears hold
  set setup {}
  foreach item [read_list setup_at_hold_pins] {
    lassign $item name slack kept
    dict set setup $name [list $slack [expr {$kept eq "" ? $slack : $kept}]]
  }
  set hold_buffers 0
  set hold_pins 0
  set input_bound 0
  set skipped {}
  dict for {name slack} $need {
    lassign [dict get $setup $name] plain kept
    set wanted [expr {int(ceil(($::env(ROUTE_ECO_HOLD_MARGIN) - $slack) / $::env(ROUTE_ECO_HOLD_STEP)))}]
    set count 0
    set budgets [expr {$kept < $plain ? [list $kept $plain] : [list $plain]}]
    foreach budget $budgets {
      if {$budget - $wanted * $::env(ROUTE_ECO_SETUP_COST) >= $::env(ROUTE_ECO_SETUP_MARGIN)} {
        set count $wanted
        break
      }
      # Take fewer buffers where setup pays for them and they still clear hold
      set fit [expr {int(floor(($budget - $::env(ROUTE_ECO_SETUP_MARGIN)) / double($::env(ROUTE_ECO_SETUP_COST))))}]
      if {$fit >= 1 && $slack + $fit * $::env(ROUTE_ECO_HOLD_STEP) >= 0} {
        set count $fit
        break
      }
    }
    if {$count == 0} {
      lappend skipped "$name (hold $slack ps, setup $plain ps)"
      continue
    }
    if {$budget != $kept} {
      incr input_bound
    }
    set pin [get_pins $name]
    lassign [pin_place $pin] x y
    for {set index 0} {$index < $count} {incr index} {
      set number [incr ::eco_hold_index]
      insert_buffer -buffer_cell $::env(ROUTE_ECO_HOLD_BUFFER) -load_pins $pin -location [list $x $y] \
        -buffer_name route_eco_hold_$number -net_name route_eco_hold_net_$number
      set pin [buffer_input [pin_driver_cell $pin]]
      incr hold_buffers
    }
    incr hold_pins
  }
  puts "Route ECO: $hold_buffers hold buffers on $hold_pins pins; [llength $skipped] pins left for want of setup slack;\
    $input_bound pins buffered past the input margin to clear hold"
  foreach item $skipped {
    puts "Route ECO: hold pin left: $item"
  }

  # Split the clock leaves over the slew bound
  set groups {}
  foreach item [read_list clock_pins] {
    lassign $item name slew driver
    dict lappend groups $driver $name
  }
  set clock_buffers 0
  dict for {driver names} $groups {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $driver]]] full_name]
    set master [lindex [split $master /] end]
    set xs {}
    set ys {}
    foreach name $names {
      lassign [pin_place [get_pins $name]] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [pin_place [get_pins $driver]] driver_x driver_y
    foreach name $names x $xs y $ys {
      # One buffer for each far pin, halfway along its wire from the leaf's
      # driver, so that each half's edge comes in within the bound
      set number [incr ::eco_clock_index]
      insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
        -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
        -buffer_name route_eco_clock_$number -net_name route_eco_clock_net_$number
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      $net setSigType CLOCK
      incr clock_buffers
    }
    puts "Route ECO: clock leaf of $driver split for [join $names { }]"
  }

  lassign [settle_edits $cells_before $nets_before] added rerouted covering unreachable
  set removed [expr {$cell_count + $added - [llength [$block getInsts]]}]
  puts "Route ECO: $chains_done chains straightened ($removed_total repeaters removed, $repeaters placed),\
    $sized gates sized, $hold_buffers hold buffers, $clock_buffers clock buffers; $added cells added, $removed removed;\
    $rerouted changed nets, $covering nets over changed cells and $unreachable nets with pins out of\
    the router's reach to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
  write_db [placed_odb $::eco_round]
  write_figures round_${::eco_round}_repair.txt [dict create added $added removed $removed \
    chains $chains_done repeaters_removed $removed_total repeaters $repeaters sized $sized hold_buffers $hold_buffers \
    clock_buffers $clock_buffers changed_nets $rerouted neighbour_nets 0 covering_nets $covering \
    unreachable_nets $unreachable repair_seconds [expr {[clock seconds] - $start}]]
}

# Clock session of the leaf pass: line up the leaves of the core clock on
# the extracted layout (flow/leaf_balance.tcl), legalize the new buffers
# and route the changed nets globally, so that the pass's analysis and
# edit read the balanced tree. The leaves are lined up to their sinks'
# mean, not to the latest: on the routed top a move of every leaf to the latest
# cost the beat link into the slices 31.7 ps of setup (runs/report_misses.rst).
proc clock_step {} {
  set start [clock seconds]
  open_layout $::eco_input
  set block [ord::get_db_block]
  remove_fillers
  lassign [layout_snapshot] nets_before cells_before
  set cell_count [dict size $cells_before]
  global_route -start_incremental
  foreach {name setting} {BUFFER BUFFER STEP STEP PERCENTILE TARGET ROUNDS ROUNDS SKIP_MASTERS SKIP REMOVE REMOVE CLOCK CLOCK} {
    set ::env(LEAF_BALANCE_$name) $::env(ROUTE_ECO_LEAF_$setting)
  }
  set ::env(LEAF_BALANCE_SPEF) $::eco_spef
  set ::env(LEAF_BALANCE_DUMMY_LOADS) 1
  source $::env(FLOW_SCRIPTS)/leaf_balance.tcl
  lassign [settle_edits $cells_before $nets_before] added rerouted covering unreachable
  set removed [expr {$cell_count + $added - [llength [$block getInsts]]}]
  puts "Route ECO: clock leaves lined up, $added cells added, $removed removed; $rerouted changed nets,\
    $covering nets over changed cells and $unreachable nets with pins out of the router's reach to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_clock.rpt
  write_db $::eco_input
  write_figures round_${::eco_round}_clock.txt [dict create added $added removed $removed changed_nets $rerouted \
    covering_nets $covering unreachable_nets $unreachable clock_seconds [expr {[clock seconds] - $start}]]
}

# The stage's last measure, one corner and mode a session, as sign-off
# times them: scan_en held and, in the functional modes, scan_in bounded
# as a static input (constraints/kantele_acl.sdc), not by the ingress
# budget of the flow's own constraints (SCAN_IN_BUDGET)
proc report_step {} {
  set ::eco_input $::env(ROUTE_ECO_REPORT_ODB)
  set ::eco_spef [file rootname $::eco_input].spef
  set corner $::env(ROUTE_ECO_CORNER)
  set mode $::env(ROUTE_ECO_MODE)
  open_signoff_view $corner $mode
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set count [regexp -all {VIOLATED} $text]
  puts [format "After the route ECO, %s at %s: %d electrical violations, setup %.1f ps (TNS %.1f ps),\
    hold %.1f ps (TNS %.1f ps)" $mode $corner $count \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  if {$count > 0} {
    puts [join [lrange [split [string trim $text] \n] 0 12] \n]
  }
}

# Run a session of this script for one step
proc eco_session {name args} {
  if {[catch {exec env ROUTE_ECO_STEP_NAME=$name {*}$args $::openroad -no_init -exit -threads $::env(NUM_CORES) \
      $::eco_script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 993 "Route ECO: the $name session failed: $message"
  }
}

# Copy the round's layout with each net that has the name of a cell
# renamed, as the final stage does (flow/pre_final_report.tcl): the SPEF
# reader takes such a net's nodes for the cell's pins, and the shift hold
# repair's scan-in nets lost their parasitics so (STA-1652)
proc rename_step {} {
  read_db $::eco_round_input
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      utl::error FLW 997 "Route ECO: net $name shares its name with a cell and cannot be renamed."
    }
    incr renamed
  }
  puts "Route ECO: nets renamed apart from the cells of the same name: $renamed"
  write_db $::eco_input
}

if {$eco_step eq "procedures"} {
  return
}

switch $eco_step {
  rename {
    rename_step
    exit 0
  }
  analyze_hold {
    open_signoff_view fast $::env(ROUTE_ECO_MODE)
    analyze_hold $::env(ROUTE_ECO_MODE)
    exit 0
  }
  analyze_setup {
    open_signoff_view slow func
    analyze_setup
    exit 0
  }
  edit {
    edit_step
    exit 0
  }
  clock {
    clock_step
    exit 0
  }
  report {
    report_step
    exit 0
  }
}

# Stage session: extract the round's layout, analyze it in each mode,
# edit it and route the changed nets. Every extraction of this stage
# gives the cuts the platform's resistance, as sign-off's does
# (flow/route_extract.tcl).
set start [clock seconds]
set ::env(EXTRACT_VIA_RESISTANCE) 1
file delete $::env(RESULTS_DIR)/5_5_route_eco.odb
# A stage that stopped can go on from the pass after the last one routed
set first [expr {[info exists ::env(ROUTE_ECO_START_PASS)] ? $::env(ROUTE_ECO_START_PASS) : 1}]
for {set pass $first} {$pass <= $::env(ROUTE_ECO_PASSES)} {incr pass} {
  eco_pass_files $pass
  foreach stale [list round_${eco_round}_repair.txt round_${eco_round}_route.txt round_${eco_round}_clock.txt] {
    file delete $::env(OBJECTS_DIR)/$stale
  }
  puts "Route ECO: pass $pass on [file tail $eco_round_input]"
  eco_session rename ROUTE_ECO_PASS=$pass
  exec env EXTRACT_ODB=$eco_input EXTRACT_SPEF=$eco_spef $::openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/route_extract.tcl >@ stdout 2>@ stderr
  if {[leaf_pass]} {
    eco_session clock ROUTE_ECO_PASS=$pass
  }
  foreach mode $::env(ROUTE_ECO_HOLD_MODES) {
    eco_session analyze_hold ROUTE_ECO_PASS=$pass ROUTE_ECO_MODE=$mode
  }
  eco_session analyze_setup ROUTE_ECO_PASS=$pass
  eco_session edit ROUTE_ECO_PASS=$pass
  for {set attempt 1} {1} {incr attempt} {
    puts "Route ECO: pass $pass, route attempt $attempt"
    set status [run_step route $eco_round $attempt]
    if {$status == 0} {
      break
    }
    if {$status ne "killed" && $status != $exit_route_again} {
      utl::error FLW 994 "Route ECO: the route session failed with exit code $status."
    }
    if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS)} {
      utl::error FLW 995 "Route ECO: detailed route did not end after $attempt attempts."
    }
  }
  set route [read_figures round_${eco_round}_route.txt]
  puts "Route ECO: pass $pass, routing violations by iteration [join [dict get $route iterations] {, }],\
    [expr {[dict exists $route stops] ? [llength [dict get $route stops]] : 0}] DRT-1231 stops"
}

# Measure the edited layout in each corner and mode as sign-off does, on
# its extracted parasitics
set last [round_odb $eco_round]
exec env EXTRACT_ODB=$last EXTRACT_SPEF=[file rootname $last].spef $::openroad -no_init -exit -threads $::env(NUM_CORES) \
  $::env(FLOW_SCRIPTS)/route_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  foreach mode $::env(ROUTE_ECO_HOLD_MODES) {
    eco_session report ROUTE_ECO_PASS=0 ROUTE_ECO_REPORT_ODB=$last ROUTE_ECO_CORNER=$corner ROUTE_ECO_MODE=$mode
  }
}
open_layout $last
if {![design_is_routed -verbose]} {
  utl::error FLW 996 "The edited layout has unrouted nets."
}
puts "Route ECO: $::env(ROUTE_ECO_PASSES) passes in [expr {([clock seconds] - $start + 30) / 60}] minutes"
write_db $::env(RESULTS_DIR)/5_5_route_eco.odb
