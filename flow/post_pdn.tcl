# After the power grid

source $::env(CHECK_TCL)

# Connect the rebuilt scan flops and stop on an open supply
global_connect
check_supplies 0
