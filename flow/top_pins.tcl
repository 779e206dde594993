# Top pins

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

# Take ingress on the west edge and send verdicts from the east. The
# register port, TAP, power, scan, clocks and resets stand on the north edge
# over the north pocket, and core_clk at the north end of the vertical
# channel.
set pocket_x1 [expr {$::env(WEST_BAND) + $::env(SLICE_WIDTH) + $::env(CHANNEL)}]
set pocket_x2 [expr {$pocket_x1 + $::env(SLICE_WIDTH)}]
set channel_x [expr {$pocket_x1 - $::env(CHANNEL) / 2.0}]
set_io_pin_constraint -region left:* -pin_names [port_names in_*]
set_io_pin_constraint -region right:* -pin_names [port_names out_*]
set_io_pin_constraint -region top:[expr {$channel_x - 2}]-[expr {$channel_x + 2}] -pin_names [port_names core_clk]
set_io_pin_constraint -region top:$pocket_x1-$pocket_x2 -pin_names [port_names {cfg_* tap_* pwr_* scan_* tck core_rst_n}]
