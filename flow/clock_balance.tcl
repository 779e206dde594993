# Balance the planned trunk's taps (after the tree)

# flow/clock_trunk.tcl leaves every tap of the core clock as early as its
# path allows. This step measures the mean arrival of the sinks below each
# tap at the slow corner: registers, SRAM clock pins, and the slices'
# registers, taken as the slice's clock pin plus the middle of its view's
# shortest and longest clock tree path. It then delays every tap to the
# latest, which is a slice's, with the tree's own buffers: the part that
# all taps but the slice gates need goes into the delay line at the root,
# the rest ahead of each tap. A second pass lines up the leaves of the
# trees below the taps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set step $::env(SLICE_DELAY_STEP)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency inside the slice
set channel [open [lindex $::env(SLOW_BLOCK_LIBS) 0]]
set liberty [read $channel]
close $channel
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $liberty -> path($side)]} {
    utl::error FLW 1011 "No ${side}_clock_tree_path rise value in $::env(SLOW_BLOCK_LIBS)."
  }
}
set inside [expr {($path(min) + $path(max)) / 2.0}]

# Find the clock pins below a net, through buffers, inverters and clock gates
proc balance_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Take the late rising arrival. The flow's session holds both corners, and
# the early arrival would come from the fast one.
proc balance_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return $late
}

# Measure every tap: its mean arrival (ps), its number of sinks and
# whether it clocks a slice
proc balance_measure {} {
  upvar block block inside inside
  set means {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_tap_([0-9]+)$} [$inst getName] -> index]} {
      continue
    }
    set sum 0.0
    set count 0
    set slice 0
    foreach iterm [balance_sinks [[$inst findITerm Y] getNet]] {
      set time [balance_arrival $iterm]
      if {$time eq ""} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $::env(SLICE_DELAY_BLOCK)} {
        set time [expr {$time + $inside}]
        set slice 1
      }
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 1012 "Clock tap [$inst getName] reaches no timed sink."
    }
    dict set means $index [list [expr {$sum / $count}] $count $slice]
  }
  return $means
}

# Put a line of buffers between a net and one input pin
set ::balance_index {}
proc balance_line {iterm count prefix} {
  upvar block block master master
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set previous [$iterm getNet]
  $iterm disconnect
  for {set made 0} {$made < $count} {incr made} {
    set index [expr {[dict exists $::balance_index $prefix] ? [dict get $::balance_index $prefix] : 0}]
    dict set ::balance_index $prefix [expr {$index + 1}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${prefix}_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  $iterm connect $previous
}

# Report the taps
proc balance_report {means title} {
  set latest [tcl::mathfunc::max {*}[lmap entry [dict values $means] {lindex $entry 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $means] {lindex $entry 0}]]
  foreach index [lsort -integer [dict keys $means]] {
    lassign [dict get $means $index] mean count slice
    puts [format "Clock balance, %s: tap %2d, %5d sinks, mean %7.1f ps, %6.1f ps early" $title $index $count $mean [expr {$latest - $mean}]]
  }
  puts [format "Clock balance, %s: tap means from %.1f to %.1f ps" $title $earliest $latest]
  return $latest
}

# First pass: the common part into the delay line, the rest ahead of each tap
set means [balance_measure]
set latest [balance_report $means "after the tree"]
set counts {}
set slice_taps {}
dict for {index entry} $means {
  dict set counts $index [expr {max(0, round(($latest - [lindex $entry 0]) / $step))}]
  if {[lindex $entry 2]} {
    lappend slice_taps $index
  }
}
set common {}
dict for {index count} $counts {
  if {$index ni $slice_taps} {
    lappend common $count
  }
}
set common [tcl::mathfunc::min {*}$common]
balance_line [[$block findInst clock_delay_start] findITerm A] $common clock_delay
dict for {index count} $counts {
  set count [expr {$index in $slice_taps ? $count : $count - $common}]
  if {$count > 0} {
    balance_line [[$block findInst clock_tap_$index] findITerm A] $count clock_tap_${index}_delay
  }
}
puts "Clock balance: $common buffers in the delay line, slice taps [lsort -integer $slice_taps]"

# Second pass: line up the leaves. Every cell that drives register or SRAM
# clock pins directly (a leaf buffer, an SRAM tap or a clock gate) takes
# buffers ahead of it
# until its registers' mean stands within half a buffer of the latest
# leaf's, which leaves about the spread inside one leaf. The tree builder's
# own leaves had spread over about 50 ps across the taps.
estimate_parasitics -placement
balance_report [balance_measure] "taps"
set drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_[0-9]+$} [$inst getName]]} {
    lappend drivers $inst
    set todo [list [[$inst findITerm Y] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo current]
      foreach iterm [$current getITerms] {
        set sink [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG)} [[$sink getMaster] getName]]} {
          set output [[$sink findITerm [expr {[string match ICG* [[$sink getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend drivers $sink
            lappend todo $output
          }
        }
      }
    }
  }
}
set leaves {}
foreach inst $drivers {
  set name [[$inst getMaster] getName]
  set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
  set input [expr {[string match ICG* $name] ? "CLK" : "A"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [[$iterm getInst] getMaster]
    if {[$sink getName] eq $::env(SLICE_DELAY_BLOCK) || [regexp {^(BUF|INV|CKINV|ICG)} [$sink getName]]} {
      continue
    }
    set time [balance_arrival $iterm]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count > 0} {
    dict set leaves [$inst getName] [list [expr {$sum / $count}] $input]
  }
}
# The target is the leaf at CLOCK_BALANCE_PERCENTILE of the leaves' means
# (100: the latest). Below 100 one slow leaf no longer delays the others,
# but the leaves above the target stay late: at 95 the third trial's core
# registers spread over 54.6 ps at the slow corner on global route's
# parasitics, against 35.5 ps lined up to the latest on the first.
set sorted [lsort -real [lmap entry [dict values $leaves] {lindex $entry 0}]]
set latest [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0))}]]
set earliest [lindex $sorted 0]
set added 0
dict for {name entry} $leaves {
  lassign $entry mean input
  set count [expr {round(($latest - $mean) / $step)}]
  if {$count > 0} {
    balance_line [[$block findInst $name] findITerm $input] $count clock_leaf_delay
    incr added $count
  }
}
puts [format "Clock balance: %d leaves from %.1f to %.1f ps, lined up to %.1f ps with %d buffers ahead of them" [dict size $leaves] $earliest [lindex $sorted end] $latest $added]
estimate_parasitics -placement
balance_report [balance_measure] "leaves"
