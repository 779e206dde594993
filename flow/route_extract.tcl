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
# The technology LEF gives the cuts no resistance. With EXTRACT_VIA_RESISTANCE
# set, each cut takes the platform's own figure (setRC.tcl, in kilohms),
# which the sign-off extraction also uses: without it, the shift mode's
# hold on the ingress D pins of build ndr read -15.1 ps where sign-off
# read -20.4 ps, since the long clock path to the ingress flops has the
# most vias
if {[info exists ::env(EXTRACT_VIA_RESISTANCE)] && $::env(EXTRACT_VIA_RESISTANCE)} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "route_extract.tcl: no cut layer $name"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} {
    error "route_extract.tcl: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "Cut resistance from setRC.tcl on $cuts layers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
