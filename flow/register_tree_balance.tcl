# Pull the register tree back to the slices' registers (after the tree)
#
# The tree builder delays the core register tree to the slices' longest
# clock path, which their Liberty gives as max_clock_tree_path. On the
# routed slice of the revision 2 pass that path is 540 ps at the slow corner
# and the shortest 298 ps, and the top's registers came out about 300 ps
# after the slices' own registers. Every path into a slice and into the
# slice clock gates then missed setup, and the paths out of the slices took
# thousands of hold buffers. This step measures both arrivals at the slow
# corner, takes the slices' registers as midway between their shortest and
# longest clock path, and takes that many of the tree's delay buffers off
# the chain ahead of the register tree's root.

set block [ord::get_db_block]
set ::acl_tree_pulled 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency inside the slice
set channel [open [lindex $::env(SLOW_BLOCK_LIBS) 0]]
set liberty [read $channel]
close $channel
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $liberty -> path($side)]} {
    utl::error FLW 951 "No ${side}_clock_tree_path rise value in $::env(SLOW_BLOCK_LIBS)."
  }
}
set inside [expr {($path(min) + $path(max)) / 2.0}]

# Arrival at the slices' clock pins and at the top's registers
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BALANCE_BLOCK)} {
    lappend slices [get_property [get_pins [$inst getName]/$::env(BALANCE_BLOCK_CLOCK)] arrival_max_rise]
  }
}
if {![llength $slices]} {
  utl::error FLW 952 "No instance of $::env(BALANCE_BLOCK) in the design."
}
set registers {}
foreach pin [all_registers -clock [get_clocks $::env(BALANCE_CLOCK)] -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFF|SDF)} $cell]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > 0} {
      lappend registers $arrival
    }
  }
}
set slice_registers [expr {[tcl::mathop::+ {*}$slices] / [llength $slices] + $inside}]
set top_registers [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set shift [expr {$top_registers - $slice_registers}]
puts [format "Register tree: top registers %.1f ps, slice registers %.1f ps (clock pins %.1f ps and %.1f ps inside), %.1f ps late" \
  $top_registers $slice_registers [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}] $inside $shift]

# The delay buffers ahead of the register tree's root, nearest the root first
set chain {}
set net [$block findNet $::env(BALANCE_REGISTER_NET)]
if {$net eq "NULL"} {
  utl::error FLW 953 "Clock net $::env(BALANCE_REGISTER_NET) is not in the database."
}
set root [[$net getFirstOutput] getInst]
set input [[$root findITerm A] getNet]
while {1} {
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$input getITerms]] != 2} {
    break
  }
  lappend chain [$driver getInst]
  set input [[[$driver getInst] findITerm A] getNet]
}
if {[llength $chain] < 2} {
  puts "Register tree: no delay chain ahead of [$root getName], nothing taken off"
  return
}
set step [expr {[get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise] - [get_property [get_pins [[lindex $chain 1] getName]/Y] arrival_max_rise]}]
set count [expr {min([llength $chain], max(0, int(floor($shift / $step))))}]

# Take the buffers off, each load joining the buffer's input net
foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set ::acl_tree_pulled $count
puts [format "Register tree: %d of %d delay buffers taken off (%.1f ps each)" $count [llength $chain] $step]
