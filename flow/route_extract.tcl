# Parasitics of a routed database

# Extract in a session of its own: extract_parasitics changes the wires it
# reads (it drops the router's patches), and the repair's own session must
# route and write those wires untouched
read_db $::env(EXTRACT_ODB)
# The same names as flow/post_route_repair.tcl gives: without stray escapes
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\_" "_"} $name]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
