# Lengthen the tck and cfg delay lines to the core register tree in shift
#
# flow/clock_delay.tcl puts a line of a fixed number of buffers ahead of
# tck's register tree and the cfg tree. In shift, tck clocks every register
# through the clock muxes, and the core register tree's latency follows the
# delay that the tree builder puts ahead of it to meet the slices' insertion
# delay, which changes with the slices' views. In the revision 2 pass
# (4_1_cts.odb of build seven) the builder put 39 buffers there, and the
# cfg port's registers stood about 586 ps ahead of the core registers that
# read them at the fast corner: shift hold missed by up to 519 ps from the
# cfg port's registers into the core's, and the repair's delay cells, sized
# at the fast corner, took the cfg to core crossing to -1.07 ns against its
# functional bound of 960 ps at global route.
#
# This step measures the mean arrival in shift of the registers under each
# line and of those under the core clock mux (SHIFT_LINE_REFERENCE, an
# instance), and adds buffers at the end of each line, one line delay per
# buffer, until its mean stands at the core mean or just ahead of it. It
# never removes a buffer. In func the lines only delay their own domains,
# whose crossings are bounded with -ignore_clock_latency and whose port
# delays count from the tree's mean arrival, so functional timing does not
# move. It runs in the shift session of flow/shift_hold.tcl, after the
# constraints are read.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$master eq "NULL"} {
  utl::error FLW 971 "Buffer $::env(CTS_BUF_LIST) is not in the library."
}

# Instances clocked from a net, through buffers, inverters and clock gates
proc shift_lines_sinks {net} {
  set sinks {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      # Clock pins are inputs of sigType CLOCK, which isInputSignal leaves out
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        # The database escapes brackets in names; the timer does not
        dict set sinks [string map {"\\" ""} [$inst getName]] 1
      }
    }
  }
  return $sinks
}

# Mean latency (s) of the listed instances' register clock pins at a corner
proc shift_lines_mean {latencies sinks corner} {
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    set inst [sta::get_full_name [$pin instance]]
    if {[dict exists $sinks $inst] && [dict exists $corners $corner]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 972 "No register with a clock latency at corner $corner under the listed net."
  }
  return [list [expr {$sum / $count}] $count]
}

# The rising latency (s) at a pin, at a corner
proc shift_lines_arrival {name clock corner} {
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    utl::error FLW 973 "No latency of $clock at $name, corner $corner."
  }
  return [dict get $found $clock $corner]
}

# Register latencies in shift: one clock (tck) reaches every register
set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $all] != 1} {
  utl::error FLW 974 "Shift lines: expected one clock at the registers, found [dict keys $all]."
}
set clock [lindex [dict keys $all] 0]
set latencies [dict get $all $clock]
set corner [lindex $::env(CORNERS) 0]

set reference [$block findInst $::env(SHIFT_LINE_REFERENCE)]
if {$reference eq "NULL"} {
  utl::error FLW 975 "Shift line reference $::env(SHIFT_LINE_REFERENCE) is not in the database."
}
set reference_net ""
foreach iterm [$reference getITerms] {
  if {[$iterm isOutputSignal]} {
    set reference_net [$iterm getNet]
  }
}
if {$reference_net eq "" || $reference_net eq "NULL"} {
  utl::error FLW 976 "Shift line reference $::env(SHIFT_LINE_REFERENCE) drives no net."
}
lassign [shift_lines_mean $latencies [shift_lines_sinks $reference_net] $corner] core_mean core_count
puts [format "Shift lines: core registers %d, mean %.1f ps at %s" $core_count [expr {$core_mean * 1e12}] $corner]

foreach {name count} $::env(CLOCK_DELAY_LINES) {
  # The line as flow/clock_delay.tcl left it
  set length 0
  while {[$block findInst ${name}_delay_$length] ne "NULL"} {
    incr length
  }
  if {$length == 0} {
    utl::error FLW 977 "Clock net $name has no delay line."
  }
  set last [$block findNet ${name}_delaynet_[expr {$length - 1}]]
  if {$last eq "NULL"} {
    utl::error FLW 978 "Delay line of $name has no last net."
  }
  set start [shift_lines_arrival ${name}_delay_0/A $clock $corner]
  set end [shift_lines_arrival ${name}_delay_[expr {$length - 1}]/Y $clock $corner]
  set step [expr {($end - $start) / $length}]
  lassign [shift_lines_mean $latencies [shift_lines_sinks $last] $corner] mean sinks
  set extra [expr {max(0, int(floor(($core_mean - $mean) / $step)))}]
  puts [format "Shift lines: %s, %d buffers of %.1f ps, %d registers at a mean of %.1f ps, %.1f ps ahead of the core: %d buffers added" \
    $name $length [expr {$step * 1e12}] $sinks [expr {$mean * 1e12}] [expr {($core_mean - $mean) * 1e12}] $extra]
  if {$extra == 0} continue

  # Move the line's loads to the end of the added buffers
  set loads {}
  foreach iterm [$last getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$block findInst ${name}_delay_[expr {$length - 1}]] getLocation] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  set previous $last
  for {set index $length} {$index < $length + $extra} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_delaynet_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  foreach iterm $loads {
    $iterm connect $previous
  }
}
