# After the clock tree

# Hang the SRAMs' clock pins on the register tree (flow/macro_clock_attach.tcl),
# unless the planned trunk gave them taps
if {[info exists ::env(MACRO_CLOCK_MASTERS)] && ![info exists ::env(CLOCK_TRUNK_ROOT)]} {
  source $::env(FLOW_SCRIPTS)/macro_clock_attach.tcl
}

# Pull the register tree back to the slices' registers
# (flow/register_tree_balance.tcl)
if {[info exists ::env(BALANCE_BLOCK)] && $::env(BALANCE_BLOCK) ne ""} {
  source $::env(FLOW_SCRIPTS)/register_tree_balance.tcl
}

# Balance the planned trunk's taps to the slices' registers
# (flow/clock_balance.tcl), or delay each slice clock gate to the top's
# registers (flow/slice_clock_delay.tcl)
if {[info exists ::env(CLOCK_TRUNK_ROOT)]} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
} elseif {[info exists ::env(SLICE_DELAY_BLOCK)] && $::env(SLICE_DELAY_BLOCK) ne ""} {
  source $::env(FLOW_SCRIPTS)/slice_clock_delay.tcl
}

# Line up the leaves of a tree that the tree builder left unbalanced
# (flow/leaf_balance.tcl)
if {[info exists ::env(CTS_LEAF_BALANCE)] && $::env(CTS_LEAF_BALANCE)} {
  source $::env(FLOW_SCRIPTS)/leaf_balance.tcl
}

# Delay the tck and cfg register trees to the core tree's latency in shift
# (flow/clock_delay.tcl), before the constraints take the tree's mean
# arrivals
if {[info exists ::env(CLOCK_DELAY_LINES)]} {
  source $::env(FLOW_SCRIPTS)/clock_delay.tcl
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
