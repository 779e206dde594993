# Delay lines ahead of the tck and cfg register trees
#
# In shift, scan_mode passes tck through the core and cfg clock muxes, so
# tck reaches the core's flops through the whole core tree, which waits for
# the slices' insertion delay, while the tree builder balances tck's own
# registers (the TAP, the test data registers) only against the muxes' tck
# pins, and the cfg tree only against itself. In run chan the test data
# registers stood 756 ps ahead of the mean of the shift port registers at
# the slow corner (port skew 0.756 ns against 0.5 ns), and the hops out of
# them and between the cfg port's and the core's registers missed hold by
# up to 748 ps in shift.
#
# CLOCK_DELAY_LINES lists pairs of a clock net and a buffer count. Each
# line of buffers of the tree's own kind (about 24 ps each at the slow
# corner) goes between the net and all its loads. In func this only delays
# tck's own domain and the cfg domain: their crossings are bounded with
# -ignore_clock_latency, and their port delays count from the tree's mean
# arrival.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$master eq "NULL"} {
  utl::error FLW 941 "Buffer $::env(CTS_BUF_LIST) is not in the library."
}
foreach {name count} $::env(CLOCK_DELAY_LINES) {
  # Shorten each line by the buffers that flow/register_tree_balance.tcl
  # took off the core register tree, which the lines follow in shift
  if {[info exists ::acl_tree_pulled]} {
    set count [expr {max(0, $count - $::acl_tree_pulled)}]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "Clock net $name is not in the database."
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 943 "Clock net $name has no driver or no load."
  }
  lassign [$driver getLocation] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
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
  puts "Clock net $name: $count delay buffers ahead of [llength $loads] loads"
}
