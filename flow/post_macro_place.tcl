# After macro placement

source $::env(CHECK_TCL)

# Stop on an illegal macro
check_macros
