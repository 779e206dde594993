# Line up the clock leaves

# The tree builder balances each clock gate's branch on its own, so the
# routed slice's registers spread over 66 ps at the slow corner, bank
# against bank. Each leaf (the register and SRAM clock pins on one clock
# net) is delayed by buffers until its pins' mean stands within half a
# buffer of the target, which leaves about the spread inside one leaf.
# After routing (LEAF_BALANCE_SPEF) each round estimates every net from
# placement and reads the extracted parasitics again over the estimate, so
# that only the new and changed nets keep it.
#
# Two settings serve a level whose tree was lined up before routing by
# delay buffers of its own (the top's clock_leaf_delay_*): pins of the
# masters in LEAF_BALANCE_SKIP_MASTERS (hardened blocks) are no leaf's
# sinks, and a leaf whose mean stands more than half a buffer after the
# target gives up one buffer a round from the line ahead of its driver,
# where that buffer's name matches LEAF_BALANCE_REMOVE and it drives the
# leaf's driver alone.
set ::leaf_skip_masters [expr {[info exists ::env(LEAF_BALANCE_SKIP_MASTERS)] ? $::env(LEAF_BALANCE_SKIP_MASTERS) : {}}]
set ::leaf_remove [expr {[info exists ::env(LEAF_BALANCE_REMOVE)] ? $::env(LEAF_BALANCE_REMOVE) : ""}]
set ::leaf_clock [expr {[info exists ::env(LEAF_BALANCE_CLOCK)] ? $::env(LEAF_BALANCE_CLOCK) : ""}]
set ::leaf_dummy_loads [expr {[info exists ::env(LEAF_BALANCE_DUMMY_LOADS)] && $::env(LEAF_BALANCE_DUMMY_LOADS)}]
# With LEAF_BALANCE_GROUP = gate, the leaves behind one clock gate move as
# one, by buffers ahead of the gate's clock input, and leaves behind no gate
# move on their own; with gate-only, those leaves stay where they are
set ::leaf_group [expr {[info exists ::env(LEAF_BALANCE_GROUP)] ? $::env(LEAF_BALANCE_GROUP) : "leaf"}]
set_propagated_clock [all_clocks]

proc leaf_parasitics {} {
  estimate_parasitics -placement
  if {[info exists ::env(LEAF_BALANCE_SPEF)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(LEAF_BALANCE_SPEF)
    }
  }
}
leaf_parasitics

# Clock tree cells, and the pin that each takes its clock on
proc leaf_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|ICG)} $master]
}

proc leaf_clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# A tree cell whose output drives nothing: the tree builder's dummy loads
# (clkload*), which balance a net's load and time no register. With
# LEAF_BALANCE_DUMMY_LOADS set, they count with a leaf's sinks when a
# buffer goes ahead of its driver, but neither time the leaf nor make it
# feed the tree.
proc leaf_dummy_load {inst} {
  if {!$::leaf_dummy_loads} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          return 0
        }
      }
    }
  }
  return 1
}

# Take the late rising arrival. The flow's session holds both corners, and
# the early arrival would come from the fast one. With LEAF_BALANCE_CLOCK
# set, a pin that clock does not reach has none.
proc leaf_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {$::leaf_clock ne "" && $::leaf_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return $late
}

# Measure every leaf: each clock net with register or SRAM clock pins on
# it, with the mean arrival of those pins, their number, and whether the
# net feeds tree cells too
proc leaf_measure {} {
  upvar block block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sum 0.0
    set count 0
    set mixed 0
    set first ""
    set last ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[$iterm getIoType] ne "INPUT" || $name in $::leaf_skip_masters} {
        continue
      }
      if {[leaf_tree_cell $name]} {
        if {![leaf_dummy_load $inst]} {
          set mixed 1
        }
        continue
      }
      set time [leaf_arrival $iterm]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
        if {$first eq "" || $time < $first} {
          set first $time
        }
        if {$last eq "" || $time > $last} {
          set last $time
        }
      }
    }
    if {$driver eq "" || $count == 0 || ![leaf_tree_cell [[$driver getMaster] getName]]} {
      continue
    }
    set input [leaf_arrival [$driver findITerm [leaf_clock_input $driver]]]
    dict set leaves [$net getName] [list [expr {$sum / $count}] $count $mixed $input $first $last]
  }
  return $leaves
}

# The leaves behind each clock gate: {gate {leaf net ...}}, following
# the gate's clock output through buffers and inverters, and stopping at
# the next gate
proc leaf_gate_leaves {} {
  upvar block block
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    set nets {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV)} $name]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set gates [$inst getName] $nets
  }
  return $gates
}

# Gather the leaves behind each clock gate into one unit named by the
# gate, {mean count mixed input first last} as a leaf's, with the arrival
# at the gate's clock input as its input
proc leaf_gate_units {leaves gates} {
  upvar block block
  set owner {}
  dict for {gate nets} $gates {
    foreach net $nets {
      dict set owner $net $gate
    }
  }
  set units {}
  set sums {}
  dict for {name entry} $leaves {
    if {![dict exists $owner $name]} {
      dict set units $name $entry
      continue
    }
    lassign $entry mean count mixed input first last
    set gate [dict get $owner $name]
    if {![dict exists $sums $gate]} {
      dict set sums $gate [list 0.0 0 $first $last]
    }
    lassign [dict get $sums $gate] sum total low high
    dict set sums $gate [list [expr {$sum + $mean * $count}] [expr {$total + $count}] \
      [expr {min($low, $first)}] [expr {max($high, $last)}]]
  }
  dict for {gate figures} $sums {
    lassign $figures sum total low high
    set input [leaf_arrival [[$block findInst $gate] findITerm CLK]]
    dict set units gate:$gate [list [expr {$sum / $total}] $total 0 $input $low $high]
  }
  return $units
}

# Measure the units that move: leaves, or gates and the leaves behind none
proc leaf_units {} {
  upvar block block
  set leaves [leaf_measure]
  if {$::leaf_group in {gate gate-only}} {
    return [leaf_gate_units $leaves $::leaf_gates]
  }
  return $leaves
}

# Report the leaves' means
proc leaf_report {leaves title} {
  set means [lsort -real [lmap entry [dict values $leaves] {lindex $entry 0}]]
  set firsts [lsort -real [lmap entry [dict values $leaves] {lindex $entry 4}]]
  set lasts [lsort -real [lmap entry [dict values $leaves] {lindex $entry 5}]]
  puts [format "Leaf balance, %s: %d leaves, means from %.1f to %.1f ps, sinks from %.1f to %.1f ps" $title \
    [llength $means] [lindex $means 0] [lindex $means end] [lindex $firsts 0] [lindex $lasts end]]
  return $means
}

# Put a buffer of a given master between a net and some of its input
# pins, and return the net that the pins are on then
proc leaf_buffer {iterms master} {
  upvar block block
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set previous [[lindex $iterms 0] getNet]
  # A later run on the same layout numbers on from the names it finds
  set index [incr ::leaf_balance_index]
  while {[$block findInst clock_leaf_balance_$index] ne "NULL" || [$block findNet clock_leaf_balance_net_$index] ne "NULL"} {
    set index [incr ::leaf_balance_index]
  }
  set buffer [odb::dbInst_create $block $master clock_leaf_balance_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block clock_leaf_balance_net_$index]
  $next setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $next
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $next
  return $next
}

# Delay one leaf by one buffer: a small one ahead of its driver where the
# net feeds sinks alone, else a copy of the driver between the net and its
# sinks, so that the tree cells on it keep their time
proc leaf_delay {name} {
  upvar block block master master
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getIoType] eq "INPUT" && (![leaf_tree_cell [[[$iterm getInst] getMaster] getName]]
        || [leaf_dummy_load [$iterm getInst]])} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == [llength [$net getITerms]] - 1} {
    leaf_buffer [list [$driver findITerm [leaf_clock_input $driver]]] $master
    return $name
  }
  set copy [$driver getMaster]
  if {[string match ICG* [$copy getName]]} {
    set copy $master
  }
  return [[leaf_buffer $sinks $copy] getName]
}

# The delay buffer that a leaf may give up: the one ahead of its driver,
# where its name matches LEAF_BALANCE_REMOVE and it drives the driver
# alone, or "" for none
proc leaf_line_buffer {name} {
  upvar block block
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm [leaf_clock_input $driver]]
  set line [$input getNet]
  if {$line eq "NULL" || [llength [$line getITerms]] != 2 || [llength [$line getBTerms]] != 0} {
    return ""
  }
  set buffer ""
  foreach iterm [$line getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match $::leaf_remove [$buffer getName]]
      || [[$buffer findITerm A] getNet] eq "NULL"} {
    return ""
  }
  return $buffer
}

# Take a leaf's delay buffer out of the line ahead of its driver
proc leaf_undelay {name buffer} {
  upvar block block
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm [leaf_clock_input $driver]]
  set line [$input getNet]
  set before [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $line
  $input connect $before
}

# Delay each leaf toward the target, the leaf at LEAF_BALANCE_PERCENTILE
# of the leaves' means, one buffer a round. A buffer ahead of a leaf's
# driver takes about LEAF_BALANCE_STEP, a copy of the driver about the
# driver's own delay, and a leaf takes one where it lands nearer the target.
# The steps run in a procedure of their own, so that the session that
# sources this script keeps its own variables.
proc leaf_balance_main {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(LEAF_BALANCE_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 1021 "Leaf balance: no cell $::env(LEAF_BALANCE_BUFFER)."
  }
  set step $::env(LEAF_BALANCE_STEP)
  set ::leaf_balance_index 0
  if {$::leaf_group in {gate gate-only}} {
    set ::leaf_gates [leaf_gate_leaves]
    puts "Leaf balance: [dict size $::leaf_gates] clock gates move the leaves behind them as one"
  }
  set leaves [leaf_units]
  set means [leaf_report $leaves "before"]
  # LEAF_BALANCE_PERCENTILE "mean" takes the mean over every leaf's sinks.
  if {$::env(LEAF_BALANCE_PERCENTILE) eq "mean"} {
    set sum 0.0
    set count 0
    dict for {name entry} $leaves {
      set sum [expr {$sum + [lindex $entry 0] * [lindex $entry 1]}]
      incr count [lindex $entry 1]
    }
    set target [expr {$sum / $count}]
  } else {
    set target [lindex $means [expr {min([llength $means] - 1, int([llength $means] * $::env(LEAF_BALANCE_PERCENTILE) / 100.0))}]]
  }
  # No leaf takes a buffer that would put its latest sink more than
  # LEAF_BALANCE_CEILING_MARGIN (ps, 0 if unset) after the latest sink of
  # all, which would widen the spread it is to narrow
  set ceiling [lindex [lsort -real [lmap entry [dict values $leaves] {lindex $entry 5}]] end]
  if {[info exists ::env(LEAF_BALANCE_CEILING_MARGIN)]} {
    set ceiling [expr {$ceiling + $::env(LEAF_BALANCE_CEILING_MARGIN)}]
  }
  set total 0
  set total_removed 0
  # A leaf moves one way only in a run, so that a buffer whose delay on
  # the layout differs from the step cannot be taken out and put back
  set moved {}
  for {set round 1} {$round <= $::env(LEAF_BALANCE_ROUNDS)} {incr round} {
    set added 0
    set removed 0
    dict for {name entry} $leaves {
      lassign $entry mean count mixed input first last
      if {$::leaf_group eq "gate-only" && ![string match gate:* $name]} {
        continue
      }
      set way [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0}]
      set gain [expr {$mixed ? $mean - $input : $step}]
      if {$target - $mean > $gain / 2.0 && $last + $gain <= $ceiling} {
        if {$way >= 0} {
          if {[string match gate:* $name]} {
            leaf_buffer [list [[$block findInst [string range $name 5 end]] findITerm CLK]] $master
          } else {
            set name [leaf_delay $name]
          }
          dict set moved $name 1
          incr added
        }
      } elseif {$::leaf_remove ne "" && !$mixed && ![string match gate:* $name] && $mean > $target && $way <= 0} {
        # A buffer comes out where the leaf then lands nearer the target,
        # by the buffer's own delay on this layout
        set buffer [leaf_line_buffer $name]
        set before [expr {$buffer ne "" ? [leaf_arrival [$buffer findITerm A]] : ""}]
        if {$before ne "" && $input ne ""} {
          set cut [expr {$input - $before}]
          if {$mean - $target > $cut / 2.0} {
            leaf_undelay $name $buffer
            dict set moved $name -1
            incr removed
          }
        }
      }
    }
    if {$added == 0 && $removed == 0} {
      break
    }
    incr total $added
    incr total_removed $removed
    leaf_parasitics
    set leaves [leaf_units]
    if {$::leaf_remove ne ""} {
      leaf_report $leaves "round $round, $added buffers added, $removed taken out"
    } else {
      leaf_report $leaves "round $round, $added buffers"
    }
  }
  if {$::leaf_remove ne ""} {
    puts [format "Leaf balance: %d buffers added and %d taken out toward %.1f ps" $total $total_removed $target]
  } else {
    puts [format "Leaf balance: %d buffers toward %.1f ps" $total $target]
  }
}
leaf_balance_main
