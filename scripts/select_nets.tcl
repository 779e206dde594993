# Element buffer select nets: estimate against route

# Read the slow views, the database and the functional constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {![info exists ::env(SELECT_ODB)] || ![file exists $::env(SELECT_ODB)]} {
  error "select_nets: no database (SELECT_ODB)"
}
read_db $::env(SELECT_ODB)
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "select_nets: $::env(SELECT_ODB) holds no global route"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {[info exists ::env(SELECT_SPEF)] && $::env(SELECT_SPEF) ne ""}]
set report_path [expr {[info exists ::env(SELECT_REPORT)] ? $::env(SELECT_REPORT) : "$::env(REPORTS_DIR)/select_nets.txt"}]
puts "Select nets of $::env(SELECT_ODB)[expr {$routed ? " with $::env(SELECT_SPEF)" : ""}]"

# Find the select registers by name, one group for each pattern
set patterns [expr {[info exists ::env(SELECT_REGISTERS)] ? $::env(SELECT_REGISTERS) :
  "u_buffer/*read_row* u_buffer/*read_bank* u_buffer/*write_row* u_buffer/*write_bank*"}]
set registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      dict lappend registers $pattern $register
      break
    }
  }
}
foreach pattern $patterns {
  if {![dict exists $registers $pattern]} {
    error "select_nets: no register matches $pattern"
  }
}

# Collect a register's output net and the buffer and inverter tree below it
proc select_tree {register} {
  set nets {}
  set loads {}
  set pending {}
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending $next
          }
        }
      } else {
        lappend loads $pin
      }
    }
  }
  return [list $nets $loads]
}

# Measure the half perimeter of a net's pins (um)
proc half_perimeter {net} {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# Read the global and detailed route lengths (um) of some nets from the
# router's report file, and stop on any line that is not understood. The
# report prints a message for each net as well, which stops after 1,000.
proc route_lengths {nets} {
  set path [file rootname $::report_path]_lengths.txt
  file delete $path
  utl::redirectStringBegin
  report_wire_length -net [lmap net $nets {get_full_name $net}] -global_route -detailed_route -file $path
  utl::redirectStringEnd
  if {![file exists $path]} {
    error "select_nets: the router wrote no length report"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set lengths {}
  foreach line $lines {
    if {[regexp {^(grt|drt): (\S+) ([0-9.]+) [0-9]+$} [string trim $line] -> kind name length]} {
      dict set lengths [string map {\\ ""} $name] $kind $length
    } elseif {[string trim $line] ne "" && ![regexp {^tool net total_wl #pins$} [string trim $line]]} {
      error "select_nets: unread length line: $line"
    }
  }
  set found {}
  foreach net $nets {
    set name [get_full_name $net]
    if {![dict exists $lengths $name grt]} {
      error "select_nets: no global route length for $name"
    }
    set detailed [expr {[dict exists $lengths $name drt] ? [dict get $lengths $name drt] : "-"}]
    dict set found $name [list [dict get $lengths $name grt] $detailed]
  }
  return $found
}

# Find every pin over its slew limit
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
      dict set pins $pin 1
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      error "select_nets: unread slew line: $line"
    }
  }
  return $pins
}

# Give the worst slew (ps) over a tree's pins
proc worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "select_nets: no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Measure every tree's lengths, then its slews on global route parasitics
# and on the extraction
set trees {}
set tree_nets {}
dict for {pattern members} $registers {
  foreach register $members {
    set tree [select_tree $register]
    dict set trees [get_full_name $register] $tree
    lappend tree_nets {*}[lindex $tree 0]
  }
}
puts "Select trees: [dict size $trees] registers, [llength $tree_nets] nets"
set lengths [route_lengths $tree_nets]

# Take the placement estimate's Steiner length of each net from its wire
# capacitance, as placement and the repairs before global route see it
estimate_parasitics -placement
set scene [sta::cmd_scene]
set per_metre [est::wire_signal_capacitance $scene]
foreach net $tree_nets {
  set wire [$net wire_capacitance $scene max]
  if {![string is double -strict $wire] || $per_metre <= 0} {
    error "select_nets: no placement estimate for [get_full_name $net]"
  }
  dict set estimates [get_full_name $net] [expr {$wire / $per_metre * 1e6}]
}

estimate_parasitics -global_routing
set violators(global) [slew_violators]
foreach {name tree} $trees {
  set slew(global,$name) [worst_slew [lindex $tree 0]]
}
if {$routed} {
  read_spef $::env(SELECT_SPEF)
  set violators(extracted) [slew_violators]
  foreach {name tree} $trees {
    set slew(extracted,$name) [worst_slew [lindex $tree 0]]
  }
}

# Write one line for each register and a total for each group
set report [open $report_path w]
set heading [format "%-58s %4s %5s %8s %8s %8s %7s %8s %8s %8s" register nets loads hpwl_um est_um grt_um grt/est drt_um grt_ps ext_ps]
puts $report $heading
puts "[format %-28s group] [format "%4s %5s %8s %8s %8s %7s %8s %6s %6s %4s %4s" regs nets hpwl_um est_um grt_um grt/est drt_um grt_ps ext_ps over over]"
dict for {pattern members} $registers {
  set count 0
  set net_count 0
  set sum_hpwl 0.0
  set sum_estimate 0.0
  set sum_global 0.0
  set sum_detailed 0.0
  set worst(global) 0.0
  set worst(extracted) 0.0
  set over(global) 0
  set over(extracted) 0
  foreach register $members {
    set name [get_full_name $register]
    lassign [dict get $trees $name] nets loads
    set hpwl 0.0
    set estimate 0.0
    set global 0.0
    set detailed 0.0
    foreach net $nets {
      set hpwl [expr {$hpwl + [half_perimeter $net]}]
      set estimate [expr {$estimate + [dict get $estimates [get_full_name $net]]}]
      lassign [dict get $lengths [get_full_name $net]] net_global net_detailed
      set global [expr {$global + $net_global}]
      if {$net_detailed ne "-"} {
        set detailed [expr {$detailed + $net_detailed}]
      }
      foreach kind {global extracted} {
        if {[info exists violators($kind)]} {
          foreach pin [get_pins -of_objects $net] {
            if {[dict exists $violators($kind) [get_full_name $pin]]} {
              incr over($kind)
            }
          }
        }
      }
    }
    set extracted [expr {$routed ? [format %.1f $slew(extracted,$name)] : "-"}]
    puts $report [format "%-58s %4d %5d %8.1f %8.1f %8.1f %7.2f %8s %8.1f %8s" $name [llength $nets] [llength $loads] $hpwl $estimate $global \
      [expr {$estimate > 0 ? $global / $estimate : 0}] [expr {$detailed > 0 ? [format %.1f $detailed] : "-"}] $slew(global,$name) $extracted]
    incr count
    incr net_count [llength $nets]
    set sum_hpwl [expr {$sum_hpwl + $hpwl}]
    set sum_estimate [expr {$sum_estimate + $estimate}]
    set sum_global [expr {$sum_global + $global}]
    set sum_detailed [expr {$sum_detailed + $detailed}]
    set worst(global) [expr {max($worst(global), $slew(global,$name))}]
    if {$routed} {
      set worst(extracted) [expr {max($worst(extracted), $slew(extracted,$name))}]
    }
  }
  set line [format "%-28s %4d %5d %8.0f %8.0f %8.0f %7.2f %8s %6.1f %6s %4d %4s" $pattern $count $net_count $sum_hpwl $sum_estimate $sum_global \
    [expr {$sum_estimate > 0 ? $sum_global / $sum_estimate : 0}] [expr {$sum_detailed > 0 ? [format %.0f $sum_detailed] : "-"}] \
    $worst(global) [expr {$routed ? [format %.1f $worst(extracted)] : "-"}] $over(global) [expr {$routed ? $over(extracted) : "-"}]]
  puts $line
  puts $report $line
}
close $report
puts "Select nets: lengths in um (est: placement estimate), slews in ps at the slow corner, over: pins over their slew limit; each register in $report_path"
