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

# Take the beat link on the west edge, next to the element buffer, with
# the clock at the middle of that edge, and the reset, BIST start and scan
# inputs beside it. Every output leaves on the east edge: verdicts, table
# responses, the consumed pulse, ready and the BIST results, which pass
# the top's clamps on their way to the east band, and the scan outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set_io_pin_constraint -region left:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [port_names core_clk]
set_io_pin_constraint -region left:* -pin_names [port_names {link_* rst_n bist_start scan_en scan_in*}]
set_io_pin_constraint -region right:* -pin_names [port_names {vrd_* rsp_* consumed ready bist_done bist_fail* scan_out*}]
