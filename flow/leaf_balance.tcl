# Line up the clock leaves

# The tree builder balances each clock gate's branch on its own, so the
# routed slice's registers spread over 66 ps at the slow corner, bank
# against bank. Each leaf (the register and SRAM clock pins on one clock
# net) is delayed by buffers until its pins' mean stands within half a
# buffer of the target, which leaves about the spread inside one leaf.
# After routing (LEAF_BALANCE_SPEF) each round estimates every net from
# placement and reads the extracted parasitics again over the estimate, so
# that only the new and changed nets keep it.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LEAF_BALANCE_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 1021 "Leaf balance: no cell $::env(LEAF_BALANCE_BUFFER)."
}
set step $::env(LEAF_BALANCE_STEP)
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

# Take the late rising arrival. The flow's session holds both corners, and
# the early arrival would come from the fast one.
proc leaf_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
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
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[leaf_tree_cell $name]} {
        set mixed 1
        continue
      }
      set time [leaf_arrival $iterm]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$driver eq "" || $count == 0 || ![leaf_tree_cell [[$driver getMaster] getName]]} {
      continue
    }
    set input [leaf_arrival [$driver findITerm [leaf_clock_input $driver]]]
    dict set leaves [$net getName] [list [expr {$sum / $count}] $count $mixed $input]
  }
  return $leaves
}

# Report the leaves' means
proc leaf_report {leaves title} {
  set means [lsort -real [lmap entry [dict values $leaves] {lindex $entry 0}]]
  puts [format "Leaf balance, %s: %d leaves, means from %.1f to %.1f ps" $title [llength $means] [lindex $means 0] [lindex $means end]]
  return $means
}

# Put a buffer of a given master between a net and some of its input
# pins, and return the net that the pins are on then
proc leaf_buffer {iterms master} {
  upvar block block
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set previous [[lindex $iterms 0] getNet]
  set index [incr ::leaf_balance_index]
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
    } elseif {[$iterm getIoType] eq "INPUT" && ![leaf_tree_cell [[[$iterm getInst] getMaster] getName]]} {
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

# Delay each leaf toward the target, the leaf at LEAF_BALANCE_PERCENTILE
# of the leaves' means, one buffer a round. A buffer ahead of a leaf's
# driver takes about LEAF_BALANCE_STEP, a copy of the driver about the
# driver's own delay, and a leaf takes one where it lands nearer the target.
set ::leaf_balance_index 0
set leaves [leaf_measure]
set means [leaf_report $leaves "before"]
set target [lindex $means [expr {min([llength $means] - 1, int([llength $means] * $::env(LEAF_BALANCE_PERCENTILE) / 100.0))}]]
set total 0
for {set round 1} {$round <= $::env(LEAF_BALANCE_ROUNDS)} {incr round} {
  set added 0
  dict for {name entry} $leaves {
    lassign $entry mean count mixed input
    set gain [expr {$mixed ? $mean - $input : $step}]
    if {$target - $mean > $gain / 2.0} {
      leaf_delay $name
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr total $added
  leaf_parasitics
  set leaves [leaf_measure]
  leaf_report $leaves "round $round, $added buffers"
}
puts [format "Leaf balance: %d buffers toward %.1f ps" $total $target]
