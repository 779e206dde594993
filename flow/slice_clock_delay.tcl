# Delay each slice's clock gate behind the register tree's arrival (after the tree)
#
# The register tree stands after the slices' registers when the tree
# builder balances it to the slices' longest clock path (trial tv6 and the
# revision 2 pass). Taking buffers off the register tree's root moves only
# the ungated registers, since the top's clock gates hang on the macro tree
# with the slices', and the gated registers then missed hold by 117 ps.
# This step leaves the top's trees alone and puts a line of the tree's
# buffers ahead of each slice clock gate instead, as many as the measured
# lateness of the top's registers takes.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency inside the slice
set channel [open [lindex $::env(SLOW_BLOCK_LIBS) 0]]
set liberty [read $channel]
close $channel
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $liberty -> path($side)]} {
    utl::error FLW 954 "No ${side}_clock_tree_path rise value in $::env(SLOW_BLOCK_LIBS)."
  }
}
set inside [expr {($path(min) + $path(max)) / 2.0}]

# Arrivals of the slices' registers and the top's
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_DELAY_BLOCK)} {
    lappend slices [get_property [get_pins [$inst getName]/$::env(SLICE_DELAY_BLOCK_CLOCK)] arrival_max_rise]
  }
}
set registers {}
foreach pin [all_registers -clock [get_clocks $::env(SLICE_DELAY_CLOCK)] -clock_pins] {
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > 0} {
      lappend registers $arrival
    }
  }
}
if {![llength $slices] || ![llength $registers]} {
  utl::error FLW 955 "No $::env(SLICE_DELAY_BLOCK) instance or no register on $::env(SLICE_DELAY_CLOCK)."
}
set slice_registers [expr {[tcl::mathop::+ {*}$slices] / [llength $slices] + $inside}]
set top_registers [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set late [expr {$top_registers - $slice_registers}]

# Lines of the tree's buffers, each about SLICE_DELAY_STEP ps at the slow
# corner on a single load
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set step $::env(SLICE_DELAY_STEP)
set count [expr {max(0, int(floor($late / $step)))}]
puts [format "Slice clock delay: top registers %.1f ps, slice registers %.1f ps, %.1f ps late, %d buffers ahead of each slice clock gate" \
  $top_registers $slice_registers $late $count]

# Put the line between each gate's clock pin and its net
foreach gate [get_cells $::env(SLICE_DELAY_GATES)] {
  set inst [sta::sta_to_db_inst $gate]
  set iterm [$inst findITerm $::env(SLICE_DELAY_GATE_PIN)]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set name [string map {\\ "" / _ [ _ ] _ . _} [$inst getName]]_clock_delay_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  $iterm connect $previous
}
