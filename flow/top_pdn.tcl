# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set die_x [expr {[[$block getDieArea] xMin] / double($dbu)}]
set die_y [expr {[[$block getDieArea] yMin] / double($dbu)}]

# Connect every supply pin as the power intent gives, the slices' own to the
# switched rail
source $::env(FLOW_SCRIPTS)/upf_connect.tcl
upf_global_connect $::env(UPF_FILE)
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SLICE

# Choose the bump lattice from the placed slices
source $::env(FLOW_SCRIPTS)/top_bumps.tcl
set plan [bump_plan $block $pitch $::env(BUMP_PAD)]
lassign [dict get $plan origin] origin_x origin_y
set counts {VDD 0 VDD_SLICE 0 VSS 0}
foreach bump [dict get $plan bumps] {
  dict incr counts [lindex $bump 0]
}
puts "Bump lattice: supply bumps from $origin_x $origin_y um on a $pitch um pitch, VSS half a pitch beside them; $counts; [dict get $plan loose] supply pads over a slice edge or a channel"

# Lay a group of parallel straps under every lattice column or row of one
# rail. M9 is thin, so five straps of the layer's widest 2 um across the
# 16 um pad carry the bump's current instead of one strap at its centre.
# A position counts from the die corner, an offset from the grid's own
# corner, and a grid takes the straps that fit inside it.
proc add_bump_straps {grid net layer first origin extent} {
  set width 2.0
  foreach step {-6 -3 0 3 6} {
    set offset [expr {fmod($first + $step - $origin, $::env(BUMP_PITCH))}]
    if {$offset < 0} {
      set offset [expr {$offset + $::env(BUMP_PITCH)}]
    }
    if {$offset < $width / 2} {
      set offset [expr {$offset + $::env(BUMP_PITCH)}]
    }
    if {$offset <= $extent - $width / 2} {
      add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $::env(BUMP_PITCH) -offset $offset -nets $net
    }
  }
}

# Build the always-on grid: rails, the stock M5 and M6 straps, M7 straps,
# and M8 and M9 under the bump lattice
set supply_x [expr {$die_x + $origin_x}]
set supply_y [expr {$die_y + $origin_y}]
set ground_x [expr {$supply_x + $pitch / 2.0}]
set ground_y [expr {$supply_y + $pitch / 2.0}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_bump_straps core VDD M8 $supply_y $core_y $core_height
add_bump_straps core VSS M8 $ground_y $core_y $core_height
add_bump_straps core VDD M9 $supply_x $core_x $core_width
add_bump_straps core VSS M9 $ground_x $core_x $core_width

# Space the cuts between M6 and M7 and between M8 and M9, since pdngen's
# default via arrays break the deck's cut spacing there
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each partition's M6 pins from M7, and its M8 and M9 straps from the
# VDD_SLICE bumps above it. Offsets count from each slice's own corner, so
# every slice has a grid of its own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_slice"} {
    continue
  }
  set box [$inst getBBox]
  set slice_x [expr {[$box xMin] / double($dbu)}]
  set slice_y [expr {[$box yMin] / double($dbu)}]
  set slice_width [expr {[$box getDX] / double($dbu)}]
  set slice_height [expr {[$box getDY] / double($dbu)}]
  set grid partition_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] -halo {1 1 1 1}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD_SLICE VSS}
  add_bump_straps $grid VDD_SLICE M8 $supply_y $slice_y $slice_height
  add_bump_straps $grid VSS M8 $ground_y $slice_y $slice_height
  add_bump_straps $grid VDD_SLICE M9 $supply_x $slice_x $slice_width
  add_bump_straps $grid VSS M9 $ground_x $slice_x $slice_width
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the SRAMs' M4 supply bars to the M5 straps above them
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "acl_slice"} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
