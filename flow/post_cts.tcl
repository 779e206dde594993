# After the clock tree

# Hang the SRAMs' clock pins on the register tree (flow/macro_clock_attach.tcl)
if {[info exists ::env(MACRO_CLOCK_MASTERS)]} {
  source $::env(FLOW_SCRIPTS)/macro_clock_attach.tcl
}

# Pull the register tree back to the slices' registers
# (flow/register_tree_balance.tcl)
if {[info exists ::env(BALANCE_BLOCK)] && $::env(BALANCE_BLOCK) ne ""} {
  source $::env(FLOW_SCRIPTS)/register_tree_balance.tcl
}

# Or delay each slice clock gate to the top's registers
# (flow/slice_clock_delay.tcl)
if {[info exists ::env(SLICE_DELAY_BLOCK)] && $::env(SLICE_DELAY_BLOCK) ne ""} {
  source $::env(FLOW_SCRIPTS)/slice_clock_delay.tcl
}

# Delay the tck and cfg register trees to the core tree's latency in shift
# (flow/clock_delay.tcl), before the constraints take the tree's mean
# arrivals
if {[info exists ::env(CLOCK_DELAY_LINES)]} {
  source $::env(FLOW_SCRIPTS)/clock_delay.tcl
}

# Keep the timing repairs off the clock muxes from here on
# (CLOCK_CELLS_DONT_TOUCH). Their select inputs lie on data paths, and in
# the revision 2 pass's eighth build the repair after the
# tree cloned the core clock mux into the east band and moved the mux
# itself from the north pocket into the west column's channel, 150 um from
# the tree's root buffer: under global route's parasitics that root net
# took 1,287 ps at the slow corner, and the core registers' latency spread
# from 1,137 to 2,545 ps. The tree builder is done by now, so the flag
# cannot stop it (a dont_touch sink does, with ODB-0370). The clock gates
# stay free: with them held, the hold repair stopped on a net into a
# gate's enable (RSZ-3009), and the clearing of the clock nets' rules after
# it then crashed in an open journal.
if {[info exists ::env(CLOCK_CELLS_DONT_TOUCH)] && $::env(CLOCK_CELLS_DONT_TOUCH)} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master] && [string match *clk_mux/u_mux [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "Clock cells held from the repairs: $held"
}

# Read the constraints again with the tree built, so that the port delays
# count from its mean arrival, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC)
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

estimate_parasitics -placement

# Give the top's hold repair a buffer budget of its own. Its gated branches
# leave thousands of short paths between skewed registers, and a repair that
# runs out of buffers (RSZ-0060) is reported and the flow goes on, so that
# the misses reach sign-off.
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
  if {[catch {repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)} message]} {
    puts "Repair after the tree stopped: $message"
  }
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# Clear the clock nets' non-default rules where the level asks for it
if {[info exists ::env(CLEAR_CLOCK_NDR)]} {
  source $::env(FLOW_SCRIPTS)/clock_ndr.tcl
}
