# After the slice's global route

# Legalize the stage's new cells and route their nets again
proc reroute_changes {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

# Repair the slew and capacitance that the timing repair left, with a margin
# The hold buffers and moved cells of the stage's own timing repair load
# nets that its earlier repair_design had already passed. In the pass of
# revision 2 they left 30 select net pins over the slew limit here, and the
# extraction of the routed slice read the select nets' worst slews 7 to 39%
# above this stage's estimate (scripts/select_nets.tcl), and a lane data net
# from the input register 45%, so the repair keeps SLICE_GRT_SLEW_MARGIN (%)
# below the limits.
estimate_parasitics -global_routing
set margin $::env(SLICE_GRT_SLEW_MARGIN)
log_cmd repair_design -slew_margin $margin -cap_margin $margin -verbose
reroute_changes post_slice_repair_design

# Repair setup once more with a wider margin
# The write paths from the input register through the lane positions, whose
# nets cross the buffer, lost 61 ps from this stage's estimate in detailed
# route, against a margin of 40 ps for the stage's own repair.
estimate_parasitics -global_routing
log_cmd repair_timing -setup -setup_margin $::env(SLICE_GRT_SETUP_MARGIN) -skip_last_gasp -verbose
reroute_changes post_slice_repair_setup

# Repair hold on the input ports with a margin of their own
# The input registers and the chains' first flops stand on late branches of
# the tree, and the input delay counts from the mean arrival, so every input
# path holds only by its hold buffers. In the revision 2 pass detailed route
# took about 18 ps from them: scan_in[0] had +12.2 ps here and -5.6 ps at
# the fast corner after routing. The constraints read PORT_HOLD_MARGIN (ps)
# as an earlier arrival at the inputs for this repair alone, and are then
# read again as they stand, from the tree's mean arrival.
set ::clock_tree_built 1
set ::PORT_HOLD_MARGIN $::env(SLICE_PORT_HOLD_MARGIN)
read_sdc $::env(ACL_SDC)
estimate_parasitics -global_routing
puts "Input hold with $::PORT_HOLD_MARGIN ps more at the ports"
report_worst_slack -min
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset ::PORT_HOLD_MARGIN
read_sdc $::env(ACL_SDC)
reroute_changes post_port_hold

# Report where the stage ends
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
