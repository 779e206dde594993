# After floorplan

source $::env(CHECK_TCL)

# Swap in the scan flops before any placement
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Stop on a broken constraint
check_constraints 0
