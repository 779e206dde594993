# Repair after routing

source $::env(SCRIPTS_DIR)/load.tcl

# Each round runs as two sessions of their own, repair and route, and a
# route that stops on a pin without access point (DRT-1231) runs again in
# a fresh session. The stage session starts them, then measures the last
# database and writes 5_4_route_repair.odb.
set step [expr {[info exists ::env(ROUTE_REPAIR_STEP)] ? $::env(ROUTE_REPAIR_STEP) : "stage"}]
set script $::env(FLOW_SCRIPTS)/post_route_repair.tcl
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

# Exit codes of the round sessions besides 0
set exit_nothing_to_repair 4
set exit_route_again 3

proc round_odb {round} {
  return $::env(RESULTS_DIR)/5_4_route_repair_$round.odb
}

proc placed_odb {round} {
  return $::env(RESULTS_DIR)/5_4_route_repair_${round}_placed.odb
}

proc round_input {round} {
  if {$round == 1} {
    return $::env(RESULTS_DIR)/5_3_fillcell.odb
  }
  return [round_odb [expr {$round - 1}]]
}

# Open a database of the results folder with the routed stage's constraints
proc open_layout {odb} {
  load_design [file tail $odb] 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  # The slew limit on the slice's pins (flow/top_pre_global_route.tcl)
  if {[info exists ::env(BLOCK_PIN_MAX_TRANSITION)]} {
    set_max_transition $::env(BLOCK_PIN_MAX_TRANSITION) [current_design]
  }
  set_dont_use $::env(DONT_USE_CELLS)

  # Take stray escapes out of names: in the revision 2 pass
  # flow/slice_clock_delay.tcl named its buffers and nets from the escaped
  # gate names (gen_slice\_0\__u_clk_gate_u_icg_clock_delay_0), and the
  # SPEF reader stopped on them (STA-1670, eleventh top build)
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\_" $name] >= 0} {
      $object rename [string map {"\\_" "_"} $name]
      incr renamed
    }
  }
  puts "Names without stray escapes: $renamed"
}

# Extract a routed database in a session of its own (flow/route_extract.tcl)
# and read its parasitics at every corner. The placement estimate read
# first stays in force for the nets that a repair changes, which otherwise
# fall back to a wire load model (EST-0027).
proc read_routed_parasitics {odb} {
  set spef [file rootname $odb].spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/route_extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report slew, capacitance and fanout violations and setup and hold slack
# at each corner, and return the figures
proc report_layout {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
    set text [utl::redirectStringEnd]
    set count [regexp -all {VIOLATED} $text]
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "%s, %s: %d electrical violations, setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $label $corner $count $setup $setup_tns $hold $hold_tns]
    if {$count > 0} {
      puts [join [lrange [split [string trim $text] \n] 0 12] \n]
    }
    dict set figures $corner [dict create electrical $count setup $setup setup_tns $setup_tns \
      hold $hold hold_tns $hold_tns]
  }
  return $figures
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

# Record the pins of every signal net and the master and place of every cell
proc layout_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $nets $cells]
}

proc take_wires_off {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Shapes of a cell's pin on routing layers, in the cell's own coordinates
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Place a point or a box of a cell's own coordinates on the die
proc place_on_die {inst x0 y0 {x1 ""} {y1 ""}} {
  if {$x1 eq ""} {
    set x1 $x0
    set y1 $y0
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
    MX {
      return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]]
    }
    MY {
      return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]]
    }
    R180 {
      return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  return {}
}

# Segments of a routed net, each as layer and box. Its vias are left out,
# since the router lands them on access points.
proc wire_shapes {wire} {
  set block [ord::get_db_block]
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        lassign [concat $previous $point] xa ya xb yb
        lappend shapes [list [$layer getName] [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
          [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set previous [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $shapes
}

# Boxes of a routed net's segments and vias on the two lowest routing
# layers, those of the cells' pins
proc pin_layer_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [$decoder getLayer]
      if {[llength $previous] && [$layer getRoutingLevel] <= 2} {
        set half [expr {[$layer getWidth] / 2}]
        lassign [concat $previous $point] xa ya xb yb
        lappend shapes [list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
          [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set previous [$decoder getPoint]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set bottom [[$decoder getTechVia] getBottomLayer]
      } else {
        set bottom [[$decoder getVia] getBottomLayer]
      }
      if {[$bottom getRoutingLevel] <= 2} {
        set half [$bottom getWidth]
        lassign $previous x y
        lappend shapes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $shapes
}

# Take the wires off every routed signal net that runs on the pin layers,
# or lands a via on them, over a changed cell. Detailed placement puts new
# and resized cells under the wires of nets that no repair touched. On the
# routed slice of the revision 2 pass 223 of the 232 changed cells of round
# 1 lay under such wires of 839 nets, and the first iteration of its route
# met 25,414 violations. Clock leaf nets are taken too, since the router
# would otherwise have to tear them up itself. Returns the number of nets.
proc take_wires_off_over_cells {cells} {
  set block [ord::get_db_block]
  set bin 2000
  set bins {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $cell
      }
    }
  }

  set nets 0
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set over 0
    foreach shape [pin_layer_shapes [$net getWire]] {
      lassign $shape x0 y0 x1 y1
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin && !$over} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin && !$over} {incr y} {
          if {![dict exists $bins $x,$y]} {
            continue
          }
          foreach cell [dict get $bins $x,$y] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
              set over 1
              break
            }
          }
        }
      }
      if {$over} {
        break
      }
    }
    if {!$over} {
      continue
    }
    take_wires_off $net
    incr nets
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  puts "Nets over changed cells: $nets, of which $clock_nets clock nets"
  return $nets
}

# Take the wires off every net whose routed wire meets one of its pins in
# a router box that holds none of the pin's access points. The first three
# iterations of detailed route work in boxes of 7 global route cells, set
# off from the grid's origin by 0, -2 and -5 cells, and they stop
# (DRT-1231) on such a pin of a routed net even where nothing changed. On
# the routed slice of the revision 2 pass every pin that the first
# iteration named was the scan enable of an entry flop, whose M2 bar the
# net's M2 wire ran along across a box edge. On the routed top the third
# iteration stopped on a flop's D pin in the same way. Returns the number
# of nets.
proc take_wires_off_unreachable_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set origin_x [lindex $xs 0]
  set origin_y [lindex $ys 0]
  set cell_width [expr {[lindex $xs 1] - $origin_x}]
  set cell_height [expr {[lindex $ys 1] - $origin_y}]
  set width [expr {7 * $cell_width}]
  set height [expr {7 * $cell_height}]

  set masters {}
  set nets 0
  set unknown 0
  foreach net [$block getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }

    # Find the net's pins with shapes on routing layers
    set candidates {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key "[[[$iterm getInst] getMaster] getName]/[$mterm getName]"
      if {![dict exists $masters $key]} {
        dict set masters $key [pin_shapes $mterm]
      }
      if {[llength [dict get $masters $key]]} {
        lappend candidates $iterm [dict get $masters $key]
      }
    }
    if {![llength $candidates]} {
      continue
    }

    set shapes [wire_shapes [$net getWire]]
    set reached 1
    foreach {iterm pin} $candidates {
      set inst [$iterm getInst]
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend points [lrange [place_on_die $inst {*}[$point getPoint]] 0 1]
      }
      if {![llength $points]} {
        incr unknown
        continue
      }
      foreach shape $pin {
        set box [place_on_die $inst {*}[lrange $shape 1 end]]
        if {![llength $box]} {
          incr unknown
          continue
        }
        lassign $box px0 py0 px1 py1
        foreach wire $shapes {
          lassign $wire layer wx0 wy0 wx1 wy1
          if {$layer ne [lindex $shape 0]} {
            continue
          }
          set x0 [expr {max($px0, $wx0)}]
          set x1 [expr {min($px1, $wx1)}]
          set y0 [expr {max($py0, $wy0)}]
          set y1 [expr {min($py1, $wy1)}]
          if {$x0 >= $x1 || $y0 >= $y1} {
            continue
          }
          foreach offset {0 2 5} {
            set left [expr {$origin_x - $offset * $cell_width}]
            set bottom [expr {$origin_y - $offset * $cell_height}]
            foreach column [lsort -unique [list [expr {($x0 - $left) / $width}] [expr {($x1 - 1 - $left) / $width}]]] {
              foreach row [lsort -unique [list [expr {($y0 - $bottom) / $height}] [expr {($y1 - 1 - $bottom) / $height}]]] {
                set inside 0
                foreach point $points {
                  lassign $point ax ay
                  if {($ax - $left) / $width == $column && ($ay - $bottom) / $height == $row} {
                    set inside 1
                  }
                }
                if {!$inside} {
                  set reached 0
                }
              }
            }
          }
        }
      }
      if {!$reached} {
        break
      }
    }
    if {!$reached} {
      take_wires_off $net
      incr nets
    }
  }
  if {$unknown > 0} {
    puts "Pins without known access points or with a rotated cell, not judged: $unknown"
  }
  return $nets
}

# Write a round's figures for the stage session's summary
proc write_figures {name figures} {
  set file [open $::env(OBJECTS_DIR)/$name w]
  puts $file $figures
  close $file
}

proc read_figures {name} {
  set path $::env(OBJECTS_DIR)/$name
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}

# Repair session of one round
proc repair_step {round} {
  set start [clock seconds]
  set input [round_input $round]
  open_layout $input
  read_routed_parasitics $input
  set before [report_layout "Before round $round"]
  set block [ord::get_db_block]

  remove_fillers
  lassign [layout_snapshot] nets_before cells_before
  set cell_count [dict size $cells_before]
  global_route -start_incremental

  # Line up the clock leaves on the extracted parasitics (flow/leaf_balance.tcl)
  if {[info exists ::env(ROUTE_LEAF_BALANCE)] && $::env(ROUTE_LEAF_BALANCE) && $round == 1} {
    set ::env(LEAF_BALANCE_SPEF) [file rootname $input].spef
    source $::env(FLOW_SCRIPTS)/leaf_balance.tcl
  }

  # Repair slew, capacitance and fanout first, with a margin for the nets
  # that only the placement estimate sees
  set margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
  repair_design -verbose -slew_margin $margin -cap_margin $margin

  # Repair setup, then hold. Hold repair keeps the setup margin at every
  # corner, so a short path at the fast corner takes no buffer that its
  # slow-corner setup cannot afford. The buffer budget is a share of the
  # cells and bounds both repairs. Setup repair removes no buffers, swaps
  # no pins and clones no gates: on the routed slice it stopped at its end
  # with GRT-0703 (a pin that the net's global route does not reach) after
  # it had removed a buffer.
  set options [list -skip_last_gasp -verbose -max_buffer_percent $::env(ROUTE_REPAIR_BUFFER_PERCENT)]
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend options -repair_tns $::env(TNS_END_PERCENT)
  }
  if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning {*}$options} message]} {
    puts "Round $round: setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) \
      -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$options} message]} {
    puts "Round $round: hold repair stopped: $message"
  }

  # Lock every unchanged cell while the new and resized ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set displacement {}
  if {[info exists ::env(GRT_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(GRT_MAX_DISPLACEMENT)]
  }
  detailed_placement {*}$displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Sort the cells into new, resized and moved
  set added 0
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } else {
      lassign [dict get $cells_before $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    dict set changed $name $inst
  }
  set removed [expr {$cell_count + $added - [llength [$block getInsts]]}]

  # Take the wires off every net with a changed cell or a changed pin list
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

  # Take the wires off the signal nets of the cells that abut a changed
  # cell in its row, if the flow asks for it
  set neighbours {}
  if {$::env(ROUTE_REPAIR_NEIGHBOURS)} {
    set rows {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    dict for {name inst} $changed {
      set box [$inst getBBox]
      if {![dict exists $rows [$box yMin]]} {
        continue
      }
      foreach entry [dict get $rows [$box yMin]] {
        lassign $entry left right other
        if {$right >= [$box xMin] && $left <= [$box xMax] && ![dict exists $changed [$other getName]]} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set neighbour_nets 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        incr neighbour_nets [take_wires_off $net]
      }
    }
  }
  set figures [dict create before $before added $added resized $resized moved $moved removed $removed \
    changed_nets $rerouted neighbour_nets $neighbour_nets]
  if {$rerouted == 0} {
    write_figures round_${round}_repair.txt [dict set figures repair_seconds [expr {[clock seconds] - $start}]]
    puts "Round $round: nothing to repair"
    exit $::exit_nothing_to_repair
  }

  # Free the changed cells' pin layers and the pins out of the router's reach
  set covering_nets [take_wires_off_over_cells $changed]
  set unreachable_nets [take_wires_off_unreachable_pins]
  puts "Round $round: $added cells added, $resized resized, $moved moved, $removed removed;\
    $rerouted changed nets, $neighbour_nets nets of [dict size $neighbours] neighbours,\
    $covering_nets nets over changed cells and $unreachable_nets nets with pins out of the\
    router's reach to route again"
  dict set figures covering_nets $covering_nets
  dict set figures unreachable_nets $unreachable_nets

  # Route the changed nets globally and keep the layout for the route
  # session
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$round.rpt
  write_db [placed_odb $round]
  dict set figures repair_seconds [expr {[clock seconds] - $start}]
  write_figures round_${round}_repair.txt $figures
}

# Count the violations that detailed route wrote out
proc count_route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 962 "Detailed route wrote no violation report $report."
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route session of one round
proc route_step {round attempt} {
  set start [clock seconds]
  set placed [placed_odb $round]
  open_layout $placed
  set block [ord::get_db_block]
  if {![grt::have_routes]} {
    utl::error FLW 963 "$placed holds no global route."
  }
  set unwired 0
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
      incr unwired
    }
  }
  puts "Round $round, route attempt $attempt: $unwired signal nets without wires"

  # Route with the flow's own router settings, to its usual end iteration
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set report $::env(REPORTS_DIR)/5_4_route_repair_drc_$round.rpt
  file delete $report
  set arguments [concat [list -output_drc $report -verbose 1] $arguments]
  puts "Round $round: detailed_route $arguments"
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]

  # The router can stop on a pin of an untouched routed net that it finds
  # without access point (DRT-1231), even on a layout that no repair
  # changed. It names only the pins that it met before it stopped. Their
  # nets lose their wires, and the route starts again in a fresh session.
  if {$failed} {
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
    if {![llength $pins]} {
      utl::error FLW 964 "Round $round: detailed route stopped: $message"
    }
    set nets {}
    foreach line $pins {
      regexp {Pin (\S+) does} $line -> pin
      set slash [string last / $pin]
      set cell [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $cell]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 965 "Round $round: no cell for pin $pin."
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 966 "Round $round: no net on pin $pin."
      }
      set net [$iterm getNet]
      take_wires_off $net
      lappend nets [$net getName]
    }
    puts "Round $round, route attempt $attempt: stopped at DRT-1231 on [llength $pins] pins,\
      nets [join [lsort -unique $nets] {, }] to route again"
    write_db $placed
    set figures [read_figures round_${round}_route.txt]
    dict lappend figures stops [llength $pins]
    dict incr figures route_seconds [expr {[clock seconds] - $start}]
    write_figures round_${round}_route.txt $figures
    exit $::exit_route_again
  }

  # Repair antennas as the flow's own detailed route does
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    utl::teeStringBegin
    detailed_route {*}$arguments
    append text [utl::teeStringEnd]
    incr antenna_rounds
  }

  set iterations [regexp -all -inline {Number of violations = (\d+)} $text]
  set counts {}
  foreach {line count} $iterations {
    lappend counts $count
  }
  set violations [count_route_violations $report]
  puts "Round $round: routing violations after each iteration: [join $counts {, }]; $violations left"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set routed [design_is_routed -verbose]
  write_db [round_odb $round]

  set figures [read_figures round_${round}_route.txt]
  dict set figures iterations $counts
  dict set figures violations $violations
  dict set figures antenna_rounds $antenna_rounds
  dict set figures routed $routed
  dict incr figures route_seconds [expr {[clock seconds] - $start}]
  write_figures round_${round}_route.txt $figures
  if {$violations > 0} {
    utl::error FLW 967 "Round $round ended with $violations routing violations ($report)."
  }
  if {!$routed} {
    utl::error FLW 968 "Round $round left unrouted nets."
  }
}

# Run a session of this script for one step of a round, and return its
# exit code, or "killed" for a session that a signal ended
proc run_step {name round {attempt 1}} {
  set status 0
  if {[catch {exec env ROUTE_REPAIR_STEP=$name ROUTE_REPAIR_ROUND=$round ROUTE_REPAIR_ATTEMPT=$attempt \
      $::openroad -no_init -exit -threads $::env(NUM_CORES) $::script >@ stdout 2>@ stderr} message]} {
    switch [lindex $::errorCode 0] {
      CHILDSTATUS {
        set status [lindex $::errorCode 2]
      }
      CHILDKILLED {
        puts "Round $round: the $name session was ended by [lindex $::errorCode 2]"
        set status killed
      }
      default {
        utl::error FLW 969 "Round $round: the $name session failed: $message"
      }
    }
  }
  return $status
}

# flow/route_eco.tcl sources this script for its procedures only
if {$step eq "procedures"} {
  return
}

switch $step {
  repair {
    repair_step $::env(ROUTE_REPAIR_ROUND)
    exit 0
  }
  route {
    route_step $::env(ROUTE_REPAIR_ROUND) $::env(ROUTE_REPAIR_ATTEMPT)
    exit 0
  }
}

# Run the rounds, each from the database that the one before wrote
file delete $::env(RESULTS_DIR)/5_4_route_repair.odb
set last [round_input 1]
set rounds 0
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  foreach stale [list round_${round}_repair.txt round_${round}_route.txt] {
    file delete $::env(OBJECTS_DIR)/$stale
  }
  set start [clock seconds]
  puts "Round $round: repair of [file tail [round_input $round]]"
  set status [run_step repair $round]
  if {$status == $exit_nothing_to_repair} {
    break
  }
  if {$status != 0} {
    utl::error FLW 970 "Round $round: the repair session failed with exit code $status."
  }

  for {set attempt 1} {1} {incr attempt} {
    puts "Round $round: route attempt $attempt"
    # A route session that the machine ended, out of memory for one, starts
    # again from the same layout
    set status [run_step route $round $attempt]
    if {$status == 0} {
      break
    }
    if {$status ne "killed" && $status != $exit_route_again} {
      utl::error FLW 971 "Round $round: the route session failed with exit code $status."
    }
    if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS)} {
      utl::error FLW 972 "Round $round: detailed route did not end after $attempt attempts."
    }
  }
  puts "Round $round: done in [expr {([clock seconds] - $start + 30) / 60}] minutes"
  set last [round_odb $round]
  set rounds $round
}

# Measure the last layout as the final stage will
open_layout $last
read_routed_parasitics $last
set after [report_layout "After $rounds rounds"]
if {![design_is_routed -verbose]} {
  utl::error FLW 961 "The repaired layout has unrouted nets."
}

# Summarize the rounds
for {set round 1} {$round <= $rounds} {incr round} {
  set repair [read_figures round_${round}_repair.txt]
  set route [read_figures round_${round}_route.txt]
  puts "Round $round: [dict get $repair added] cells added, [dict get $repair resized] resized,\
    [dict get $repair changed_nets] + [dict get $repair neighbour_nets] + [dict get $repair covering_nets]\
    + [dict get $repair unreachable_nets] nets routed again,\
    violations by iteration [join [dict get $route iterations] {, }],\
    [expr {[dict exists $route stops] ? [llength [dict get $route stops]] : 0}] DRT-1231 stops,\
    repair [expr {[dict get $repair repair_seconds] / 60}] min, route [expr {[dict get $route route_seconds] / 60}] min"
}
set electrical [lmap corner $::env(CORNERS) {dict get $after $corner electrical}]
write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
puts "Repair after routing: $rounds rounds, electrical violations [join $electrical { and }] at $::env(CORNERS),\
  5_4_route_repair.odb written"
