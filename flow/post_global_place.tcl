# After global placement

source $::env(CHECK_TCL)

# Stitch the chains where the flops now stand
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Stop on a path that the stitched chains left unconstrained
check_constraints
