# Before the clock tree

# Estimate clock wires on the trunks' layer. The platform's clock figure
# (51 ohm/um) is nearer M1's and inflates every branch delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Strengthen the clock gates and muxes of the wrappers. The RTL names the
# smallest drive, which leaves each gate driving its branch with 150 to
# 190 ps of delay at the slow corner.
set db [ord::get_db]
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set stronger ""
  if {[regexp {^ICGx1_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    set stronger ICGx4_ASAP7_75t_$vt
  } elseif {[regexp {^AO22x1_ASAP7_75t_([A-Z]+)$} $master -> vt] && [string match *clk_mux/u_mux [$inst getName]]} {
    set stronger AO22x2_ASAP7_75t_$vt
  }
  if {$stronger ne ""} {
    $inst swapMaster [$db findMaster $stronger]
    dict incr swapped "$master to $stronger"
  }
}
dict for {change count} $swapped {
  puts "Clock cells: $count from $change"
}

# Hold the clock muxes where placement put them while the flow's
# repair_clock_inverters runs (CLOCK_CELLS_DONT_TOUCH). It took the top's
# core clock mux for an inverter in the revision 2 pass: it cloned it into
# the east band for 65 sinks and moved the mux itself from the north pocket
# to the centroid of the rest, in the west column's channel, 150 um from the
# tree's root buffer, where the root net took 1,287 ps at the slow corner
# under global route's parasitics. The hold ends before the tree builder,
# which reconnects the mux's tck input and stops on a held instance
# (ODB-0370).
if {[info exists ::env(CLOCK_CELLS_DONT_TOUCH)] && $::env(CLOCK_CELLS_DONT_TOUCH)} {
  set ::acl_clock_muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match AO22* [[$inst getMaster] getName]] && [string match *clk_mux/u_mux [$inst getName]]} {
      lappend ::acl_clock_muxes $inst
    }
  }
  if {[info commands ::acl_repair_clock_inverters] eq ""} {
    rename ::repair_clock_inverters ::acl_repair_clock_inverters
    proc ::repair_clock_inverters {args} {
      foreach inst $::acl_clock_muxes {
        $inst setDoNotTouch 1
      }
      ::acl_repair_clock_inverters {*}$args
      foreach inst $::acl_clock_muxes {
        $inst setDoNotTouch 0
      }
      puts "Clock muxes held through repair_clock_inverters: [llength $::acl_clock_muxes]"
    }
  }
}

# Take the SRAMs' clock pins off the tree where the level asks for it
# (flow/macro_clock_detach.tcl); flow/post_cts.tcl hangs them on it again
if {[info exists ::env(MACRO_CLOCK_MASTERS)]} {
  source $::env(FLOW_SCRIPTS)/macro_clock_detach.tcl
}
