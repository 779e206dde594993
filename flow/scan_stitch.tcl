# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set bin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Follow a net through buffers to the net that the logic sees
proc buffered_net {net} {
  while {$net ne "NULL"} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set inst [[lindex $inputs 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Find the pin behind a chain end that a tie cell drives
proc tied_sink {pins} {
  foreach pin $pins {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return $pin
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $pin
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return $pin
    }
    if {[string match BUF* [$master getName]]} {
      return [tied_sink [list [[$driver getInst] findITerm A]]]
    }
  }
  return ""
}

# Group the scan flops by the net at their clock pin, so that a chain runs
# through one clock branch after another. Neighbours on different branches
# of the gated tree gave about 3,600 hold misses on the scan inputs.
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  set box [$inst getBBox]
  dict lappend groups $key [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the groups in 20 um columns by their centroids, north and south in
# turn, and the flops of a group in rows of alternate direction
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set keyed {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set column [expr {$sum_x / [llength $members] / $column_width}]
  set centre_y [expr {$sum_y / [llength $members]}]
  lappend keyed [list $key $column [expr {$column % 2 ? -$centre_y : $centre_y}]]
}
set ordered {}
foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
  set rows {}
  foreach member [dict get $groups [lindex $group 0]] {
    lassign $member inst x y
    set row [expr {$y / $bin}]
    lappend rows [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
    lappend ordered [lindex $member 0]
  }
}
puts "Scan order: [llength $ordered] flops in [dict size $groups] clock groups"

set per_chain [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
if {$per_chain > $::env(SCAN_CHAIN_MAX)} {
  utl::error FLW 911 "[llength $ordered] scan flops need $per_chain a chain, over $::env(SCAN_CHAIN_MAX)."
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Cut the chain from the ordered flops
  set order [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Keep a synchronizer's first stage off the chain end
  if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set name [[lindex $order $last] getName]
      set first_stage 0
      foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    set end [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $end]]
  }

  # Connect scan in, the flops, and the end
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORTS)\[$chain\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 912 "No port $::env(SCAN_IN_PORTS)\[$chain\] for chain $chain."
  }
  set previous [buffered_net [$scan_in getNet]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # A chain that ends at a port leaves through an AND gate with the scan
  # enable (SCAN_OUT_GATE: master and enable port), so that the port is 0
  # in functional mode: the chains' last flops have no reset, and without
  # the gate the slice's scan_out stayed unknown after reset in the
  # four-state simulation of its netlist
  lassign [split $::env(SCAN_OUT_TARGETS) :] kind target
  if {$kind eq "port" && [info exists ::env(SCAN_OUT_GATE)]} {
    lassign $::env(SCAN_OUT_GATE) gate_master gate_enable
    set master [[ord::get_db] findMaster $gate_master]
    set enable_port [$block findBTerm $gate_enable]
    if {$master eq "NULL" || $enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
      utl::error FLW 914 "Chain $chain: no master $gate_master or no net at port $gate_enable for the scan-out gate."
    }
    set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
    set end_box [[lindex $order end] getBBox]
    $gate setLocation [$end_box xMin] [$end_box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [$enable_port getNet]
    set previous [odb::dbNet_create $block "scan_out_gate_net_$chain"]
    [$gate findITerm Y] connect $previous
  }
  if {$kind eq "port"} {
    set candidates [list [$block findBTerm "$target\[$chain\]"]]
  } else {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[regexp "(^|\[./\])$target$chain\$" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend candidates $iterm
          }
        }
      }
    }
  }
  set sink [tied_sink [lsearch -all -inline -not $candidates NULL]]
  if {$sink eq ""} {
    utl::error FLW 913 "Chain $chain: no tied input at $::env(SCAN_OUT_TARGETS) $chain."
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
