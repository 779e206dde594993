# Before the top's global route

# Derate the layers again, since the floorplan stores the derate
source $::env(FLOW_SCRIPTS)/top_fastroute.tcl

# Let the legalization after the global route's repair move a cell far
# enough to leave a slice. The repair buffers long wires along their route,
# which crosses the slices on M7, and in the revision 2 pass 25 such buffers
# found no site within the default 27 um (DPL-0036).
if {[info commands ::acl_detailed_placement] eq ""} {
  rename ::detailed_placement ::acl_detailed_placement
  proc ::detailed_placement {args} {
    ::acl_detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT) {*}$args
  }
}

# Hold every pin to the kit's slew limit. The slice's timing views carry no
# limit on their pins, so the repairs left 653 ps of slew at a slice's link
# input in the revision 2 pass (u_slice1/link_data[132], after the tree),
# where sign-off, which reads the layout flat, finds the slice's input
# register behind it. The constraints written at global route keep the
# limit for the repair after routing.
if {[info exists ::env(BLOCK_PIN_MAX_TRANSITION)]} {
  set_max_transition $::env(BLOCK_PIN_MAX_TRANSITION) [current_design]
}

# Repair only setup at global route where the level asks for it
# (GRT_SETUP_ONLY). In the revision 2 pass the core clock's root net and
# the register tree's long nets weave between M4 and M5 in the west
# column's channel, so the tree's latencies under global route's parasitics
# spread by about 1.3 ns more than the tree step saw, and the hold repair at
# global route gained about 5 ns of its 1,400 ns of TNS in ten minutes. The
# hold misses are left to sign-off, where they stand with their cause.
if {[info exists ::env(GRT_SETUP_ONLY)] && $::env(GRT_SETUP_ONLY) && [info commands ::acl_repair_timing] eq ""} {
  rename ::repair_timing ::acl_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-hold" ni $args && "-recover_power" ni $args} {
      set args [linsert $args 0 -setup]
      puts "Global route repair: setup only (GRT_SETUP_ONLY)"
    }
    ::acl_repair_timing {*}$args
  }
}
