# Nets on the functional mode's near-critical setup paths
#
# Written from the tree's database in a session of its own, with the
# functional constraints, for the shift mode's hold repair
# (flow/shift_hold.tcl), which runs next and cannot see functional
# setup: it leaves these nets alone. Each endpoint within SHIFT_HOLD_GUARD
# (ps) of a setup miss gives its worst path. Trials on run chan's tree
# (slow corner, estimated parasitics): without a guard, and with one of
# 150 ps, functional setup went from -350.9 to -402.6 ps, since the repair
# put about 1 ns of delay cells on a crossing from tck to core_clk, whose
# bound of one core period the shift mode does not see (it has 600 ps of
# slack in func). The guard now reaches paths with up to 700 ps of slack,
# which leaves the chain hops (about 860 ps) to the repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement
puts "Functional mode after the tree"
report_worst_slack -max -digits 1
report_tns -max -digits 1

set guard $::env(SHIFT_HOLD_GUARD)
set names {}
set paths [find_timing_paths -path_delay max -slack_max $guard -group_path_count 1000000 -endpoint_path_count 1]
set skipped 0
foreach path $paths {
  if {$path eq "NULL" || [catch {get_property $path points} points]} {
    incr skipped
    continue
  }
  foreach point $points {
    if {$point eq "NULL" || [catch {get_property $point pin} pin] || $pin eq "NULL" || $pin eq ""} {
      incr skipped
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set names [get_full_name $net] 1
    }
  }
}
if {$skipped > 0} {
  puts "Functional setup guard: $skipped paths or points without a pin skipped"
}
set out [open $::env(RESULTS_DIR)/4_1_func_critical.txt w]
foreach name [dict keys $names] {
  puts $out $name
}
close $out
puts "Functional setup guard: [llength $paths] endpoints within $guard ps, [dict size $names] nets listed"
