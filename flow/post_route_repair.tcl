# Repair after routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The slew limit on the slice's pins (flow/top_pre_global_route.tcl)
if {[info exists ::env(BLOCK_PIN_MAX_TRANSITION)]} {
  set_max_transition $::env(BLOCK_PIN_MAX_TRANSITION) [current_design]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take stray escapes out of names: in the revision 2 pass
# flow/slice_clock_delay.tcl named its buffers and nets from the escaped
# gate names (gen_slice\_0\__u_clk_gate_u_icg_clock_delay_0), and the
# SPEF reader stopped on them (STA-1670, eleventh top build)
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\_" "_"} $name]
    incr renamed
  }
}
puts "Names without stray escapes: $renamed"

# Extract a routed database in a session of its own (flow/route_extract.tcl)
# and read its parasitics at every corner. The placement estimate read
# first stays in force for the nets that a repair changes, which otherwise
# fall back to a wire load model (EST-0027).
proc read_routed_parasitics {odb} {
  set spef [file rootname $odb].spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/route_extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Count the slew, capacitance and fanout violations at every corner
proc electrical_violations {label} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set count [regexp -all {VIOLATED} $text]
  puts "Electrical violations $label: $count"
  if {$count > 0} {
    puts [join [lrange [split [string trim $text] \n] 0 24] \n]
  }
  return $count
}

# Report the worst setup and hold slack over the corners
proc report_slack {label} {
  puts "Timing $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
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

# Route the changed nets. The router can stop with DRT-1231 on a pin of a
# cell that no repair touched, whose access a moved neighbour now blocks
# (slice pass of revision 2, round 1). The wires of every net on that cell
# then come off too, and the route starts again.
proc route_again {round arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc_$round.rpt -verbose 1 {*}$arguments} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} {
      return
    }

    # Find the pins that the router named
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error "post_route_repair: detailed route stopped: $message"
    }

    # Take the wires off every net of each named pin's cell. The router
    # prints the name as the database holds it, brackets escaped.
    set cells {}
    foreach pin [lsort -unique $pins] {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $cell]]
      }
      if {$inst eq "NULL"} {
        error "post_route_repair: no cell for pin $pin"
      }
      dict set cells [$inst getName] $inst
    }
    set nets 0
    dict for {name inst} $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    puts "Round $round: detailed route stopped at DRT-1231 on [dict size $cells] cells ([join [dict keys $cells] {, }]), $nets of their nets to route again"

    # After the first stop, free every cell on a net without wires in the
    # same way, since the named pins all lie on such nets and the router
    # names only those that it reached before it stopped
    if {$attempt == 1} {
      set cells {}
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
      }
      set nets 0
      dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nets
          }
        }
      }
      puts "Round $round: $nets more nets of the [dict size $cells] cells on nets without wires to route again"
    }
  }
  error "post_route_repair: detailed route still stops at DRT-1231 after 4 attempts"
}

# One round: repair on the extracted parasitics, legalize the changed cells
# around the fixed rest, and route again every net whose pins changed.
# Returns the number of nets routed again.
proc repair_round {round} {
  set block [ord::get_db_block]
  remove_fillers
  lassign [layout_snapshot] nets_before cells_before
  global_route -start_incremental

  # Repair slew, capacitance and fanout first, with a margin for the nets
  # that only the placement estimate sees
  set margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
  repair_design -verbose -slew_margin $margin -cap_margin $margin

  # Repair setup, then hold. A hold repair that runs out of buffers
  # (RSZ-0060) is reported, and the round goes on to route what it did.
  set options [list -skip_last_gasp -verbose]
  if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
    lappend options -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
  }
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend options -repair_tns $::env(TNS_END_PERCENT)
  }
  if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$options} message]} {
    puts "Setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$options} message]} {
    puts "Hold repair stopped: $message"
  }

  # Hold every unchanged cell in place while the new and resized ones are
  # legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net with a new, resized or moved cell or a
  # changed pin list
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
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
      if {[dict exists $moved $inst_name]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {!$touched && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "Round $round: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"
  if {$rerouted == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    return 0
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$round.rpt

  # Route the changed nets with the flow's own router settings
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  route_again $round $arguments

  # Fill and connect the new cells
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return $rerouted
}

# Measure the routed layout as the final stage will
read_routed_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb
set violations [electrical_violations "before repair"]
report_slack "before repair"

# Repair in rounds until nothing is left over the limits. Each round's
# database stays in the objects folder.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  if {[repair_round $round] == 0} {
    break
  }
  set round_odb $::env(OBJECTS_DIR)/5_4_route_repair_$round.odb
  write_db $round_odb
  read_routed_parasitics $round_odb
  set violations [electrical_violations "after round $round"]
  report_slack "after round $round"
  if {$violations == 0} {
    break
  }
}

if {![design_is_routed]} {
  utl::error FLW 961 "The repaired layout has unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
puts "Repair after routing: $violations electrical violations left, 5_4_route_repair.odb written"
