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

# Find the north pocket over the east column and the vertical channel west
# of it, from the placed slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pocket_x1 0
set pocket_x2 0
set channel_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_slice"} {
    continue
  }
  set box [$inst getBBox]
  set pocket_x1 [expr {max($pocket_x1, [$box xMin])}]
  set pocket_x2 [expr {max($pocket_x2, [$box xMax])}]
  set channel_x1 [expr {min($channel_x1, [$box xMax])}]
}
set pocket_x1 [expr {$pocket_x1 / double($dbu)}]
set pocket_x2 [expr {$pocket_x2 / double($dbu)}]
set channel_x [expr {($channel_x1 / double($dbu) + $pocket_x1) / 2.0}]

# Take ingress on the west edge and send verdicts from the east. The
# register port, TAP, power, scan (36 chains each way), clocks and resets
# stand on the north edge over the north pocket, and core_clk at the north
# end of the vertical channel.
set_io_pin_constraint -region left:* -pin_names [port_names in_*]
set_io_pin_constraint -region right:* -pin_names [port_names out_*]
set_io_pin_constraint -region top:[expr {$channel_x - 2}]-[expr {$channel_x + 2}] -pin_names [port_names core_clk]
set_io_pin_constraint -region top:$pocket_x1-$pocket_x2 -pin_names [port_names {cfg_* tap_* pwr_* scan_* tck core_rst_n}]
