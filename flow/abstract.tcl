# Slice views for one corner

# Load the slice with this corner's Liberty alone
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers, since write_timing_model would
# count the clock port's driving cell into every arc
set ::env(SDC_DRIVING_CELLS) 0
# and with scan_en free, so that the view keeps the arcs through the
# chains' scan-out gates to scan_out (constraints/acl_slice.sdc)
set ::env(SCAN_EN_FREE) 1
set routed [string match 6_* $stage]
set ::clock_tree_built [expr {$routed || [string match 4_* $stage] || [string match 5_* $stage]}]
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the routed slice's extracted parasitics, or estimate them earlier
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the abstract once. The abstract keeps the free
# tracks of M4 and M6 open, because the top's only layer above the slice is
# M7, which runs vertically, and nets from the west band cross the slices.
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  # Drop the slice's routing corridors, which are free tracks for the top
  if {[info exists ::env(CORRIDOR_LAYER)]} {
    set dropped 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(CORRIDOR_LAYER)} {
        odb::dbObstruction_destroy $obstruction
        incr dropped
      }
    }
    puts "Abstract: $dropped corridors on $::env(CORRIDOR_LAYER) left open"
  }
  write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  source $::env(FLOW_SCRIPTS)/abstract_pins.tcl
  set block [ord::get_db_block]
  abstract_pins_extend $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef [abstract_pin_wires $block] [$block getDbUnitsPerMicron]
}
puts "Views of $::env(DESIGN_NAME) from $stage: $::env(DESIGN_NAME)_$corner.lib"
