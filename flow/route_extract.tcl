# Parasitics of a routed database

# Extract in a session of its own: extract_parasitics changes the wires it
# reads (it drops the router's patches), and the repair's own session must
# route and write those wires untouched
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
