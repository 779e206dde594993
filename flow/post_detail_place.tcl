# After detailed placement

source $::env(CHECK_TCL)

# Report setup at the slow corner and hold at both
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -format end -group_path_count 20
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 10

# Connect the repair buffers and stop on a cell that the grid misses
global_connect
check_supplies
