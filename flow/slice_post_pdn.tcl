# After the slice's power grid

source $::env(FLOW_SCRIPTS)/post_pdn.tcl
