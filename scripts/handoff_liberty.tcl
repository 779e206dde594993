# Block timing view for one corner

# Load the routed block with this corner's Liberty alone, the slice's
# hand-off view among them. Its supplies have one pin each
# (scripts/handoff_supply.tcl).
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints as flow/abstract.tcl reads the slice's:
# without port drivers, which write_timing_model would count into every
# arc, and with scan_en free, so that the view keeps scan_en's arcs
set ::env(SIGNOFF_MODE) func
set ::env(SDC_DRIVING_CELLS) 0
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "Timing view of $::env(DESIGN_NAME) at the $corner corner: $::env(VIEW_LIB)"
