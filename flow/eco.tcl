# Timing ECO on the routed database

# Load the routed block with both corners, and time it on extracted
# parasitics as sign-off does, one mode at a time from the functional one
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Stop here when nothing misses by the ECO's margins
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: setup %.1f ps, hold %.1f ps before" $setup $hold]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "ECO: nothing to repair"
  exit 0
}

# Record every net's pins and place, to find what the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}

# Repair on the extracted parasitics, then legalize the new and resized cells
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that the
# router lays them again
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Time the result again before it replaces the routed database
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "ECO: setup %.1f ps, hold %.1f ps after" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
