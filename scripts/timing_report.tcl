# Placed setup timing at the slow corner

# Load the placed level with the slow views only
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# SIGNOFF_MODE (func, func_off or shift) selects the mode in the SDC
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
puts "Setup of $::env(DESIGN_NAME) at $stage, slow corner, mode $mode"

# Report the totals
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Summarize the worst paths by start, end and stage count, once over all
# paths and once from registers and SRAMs alone
set report [open $::env(REPORTS_DIR)/timing_${stage}_$mode.txt w]
foreach {title from} [list "all paths" {} "from registers" [list -from [all_registers -clock_pins]]] {
  puts "Worst paths, $title"
  puts $report "Worst paths, $title"
  set seen {}
  set paths {}
  foreach path [find_timing_paths -path_delay max {*}$from -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    lappend paths [list [get_property $path slack] $path]
  }
  foreach entry [lsort -real -index 0 $paths] {
    lassign $entry slack path
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set stages [expr {[llength [get_property $path points]] / 2}]
    regsub -all {\[[0-9]+\]} "$start $end" {[*]} key
    if {[dict exists $seen $key] || [dict size $seen] >= 15} {
      continue
    }
    dict set seen $key 1
    set line [format "%8.1f ps  %3d stages  %s -> %s" $slack $stages $start $end]
    puts $line
    puts $report $line
  }
}
close $report

# Show the worst path in full, and the worst from a register
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 1 -from [all_registers -clock_pins] -fields {fanout cap slew} -digits 1
