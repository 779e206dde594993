# After the clock tree

# Read the constraints again with the tree built, so that the port delays
# count from its mean arrival, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
