# After global placement

source $::env(CHECK_TCL)

# Stitch the chains where the flops now stand
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/scan_buffers.tcl

# Stop on a path that the stitched chains left unconstrained
check_constraints
