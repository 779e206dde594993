# Slice pins

# Collect the port names that match some patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Take the links on the west edge and return verdicts and reads on the east.
# Clock, reset, ready, BIST and scan face the top's north pocket, where the
# power controller, BIST controller and scan ports are, with the clock at
# the middle of the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set_io_pin_constraint -region left:* -pin_names [port_names link_*]
set_io_pin_constraint -region right:* -pin_names [port_names {vrd_* rsp_*}]
set_io_pin_constraint -region top:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [port_names core_clk]
set_io_pin_constraint -region top:* -pin_names [port_names {rst_n ready bist_* scan_*}]
