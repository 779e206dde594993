# Hang the SRAMs' clock pins on the register tree (after the tree)
#
# flow/macro_clock_detach.tcl recorded each SRAM clock pin with the register
# clock pins that shared its net. Each SRAM pin now joins the leaf net of
# the nearest of those registers, which the tree reaches through buffers
# only, so the SRAM is clocked with its registers.

if {![info exists ::acl_macro_clocks]} {
  error "macro_clock_attach: flow/macro_clock_detach.tcl did not run in this session"
}
set block [ord::get_db_block]
foreach entry $::acl_macro_clocks {
  lassign $entry inst_name pin net_name sinks
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink sink_inst sink_pin
    set other [$block findInst $sink_inst]
    if {$other eq "NULL"} {
      continue
    }
    set other_iterm [$other findITerm $sink_pin]
    set leaf [$other_iterm getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $px) + abs($oy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "macro_clock_attach: no register of $net_name left for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "SRAM clock %s/%s on %s, beside a register %.1f um away" $inst_name $pin [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
