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

# Buffer the clock muxes' tck inputs
# The tree builder clones a clock mux whose input tck reaches directly. In
# the revision 2 pass it cloned the core clock mux into the east band for 65
# sinks and moved the mux itself into the west column's channel, 150 um from
# the tree's root buffer. Behind a buffer of its own on tck, which is not on
# the tree's buffer list, the mux keeps a single copy beside the root.
if {[info exists ::env(CLOCK_MUX_TCK_BUFFER)]} {
  set block [ord::get_db_block]
  set tck [$block findNet tck]
  if {$tck eq "NULL"} {
    error "pre_cts.tcl: no net tck to buffer"
  }
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match AO22* [[$inst getMaster] getName]] && [string match *clk_mux/u_mux [$inst getName]]} {
      lappend muxes $inst
    }
  }
  set buffered 0
  foreach inst $muxes {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $tck} {
        continue
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(CLOCK_MUX_TCK_BUFFER) -net tck \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name tck_mux_buffer
      incr buffered
    }
  }
  if {$buffered == 0} {
    error "pre_cts.tcl: no clock mux input on tck"
  }
  puts "Clock mux tck inputs buffered: $buffered"
}

# Drive each slice's clock pin from a buffer of its own beside the pin
# (CLOCK_SLICE_DRIVER). The slice's view gives the pin 42 fF, which in
# the slice is a long wire to its first clock buffer. Driven by the gate,
# the pin saw 98 ps of slew at the slow corner, and the view, which puts
# the 42 fF at the pin, read the link's capture clock 41 ps later than
# flat timing of the slice's own wire did.
if {[info exists ::env(CLOCK_SLICE_DRIVER)]} {
  set block [ord::get_db_block]
  set pattern [string map {[ \\[ ] \\]} $::env(SLICE_DELAY_GATES)]
  set driven 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne [$inst getMaster] && [[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      utl::error FLW 961 "Clock gate [$inst getName] drives no slice clock pin."
    }
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set name [string map {\\ "" / _ [ _ ] _ . _} [$inst getName]]_driver
    insert_buffer -buffer_cell $::env(CLOCK_SLICE_DRIVER) -net [$net getName] \
      -location [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -buffer_name $name
    [$pin getNet] setSigType CLOCK
    incr driven
  }
  puts "Slice clock pins driven by $::env(CLOCK_SLICE_DRIVER): $driven"
}

# Build the planned trunk where the level has one (flow/clock_trunk.tcl),
# which gives each SRAM a tap of its own. Elsewhere take the SRAMs' clock
# pins off the tree (flow/macro_clock_detach.tcl); flow/post_cts.tcl hangs
# them on it again.
if {[info exists ::env(CLOCK_TRUNK_ROOT)]} {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
} elseif {[info exists ::env(MACRO_CLOCK_MASTERS)]} {
  source $::env(FLOW_SCRIPTS)/macro_clock_detach.tcl
}
