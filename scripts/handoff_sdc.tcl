# Constraints of one mode, as written out

# Load the routed level at every corner, so that each port budget's
# reference register is the one nearest the mean arrival at all of them
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints with sign-off's settings (SIGNOFF_MODE and
# the mode's variables, set by make), on the built tree
if {![info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(VIEW_SDC_FILES)]} {
  utl::error FLW 966 "No mode is set: run this from make handoff."
}
set ::clock_tree_built 1
foreach sdc [split $::env(VIEW_SDC_FILES) ,] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write them with every query resolved to names
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "Constraints of $::env(DESIGN_NAME) in $::env(SIGNOFF_MODE): $::env(VIEW_SDC)"
