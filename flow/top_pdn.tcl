# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)

# Connect every supply pin as the power intent gives, the slices' own to the
# switched rail
source $::env(FLOW_SCRIPTS)/upf_connect.tcl
upf_global_connect $::env(UPF_FILE)
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SLICE

# Lay a group of parallel straps under every bump of one rail. M9 is thin,
# so five 1.6 um straps across the 16 um pad carry the bump's current
# instead of one strap at the pad's centre. The offsets count from the
# grid's own lower-left corner. A grid takes the bumps whose centres it
# holds, and the straps of a group that fit inside it.
proc add_bump_straps {grid net layer first origin extent} {
  set column $first
  while {$column < $origin} {
    set column [expr {$column + $::env(BUMP_PITCH)}]
  }
  foreach step {-6 -3 0 3 6} {
    set offset [expr {$column + $step - $origin}]
    if {$offset >= 0.8 && $offset <= $extent - 0.8} {
      add_pdn_stripe -grid $grid -layer $layer -width 1.6 -pitch $::env(BUMP_PITCH) -offset $offset -nets $net
    }
  }
}

# Build the always-on grid: rails, the stock M5 and M6 straps, M7 straps,
# and M8 and M9 under the bumps. Supply bumps stand half a pitch in from
# the die corner on the pitch, VSS bumps half a pitch beside them.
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
add_bump_straps core VDD M8 [expr {$pitch / 2.0}] $core_y $core_height
add_bump_straps core VSS M8 $pitch $core_y $core_height
add_bump_straps core VDD M9 [expr {$pitch / 2.0}] $core_x $core_width
add_bump_straps core VSS M9 $pitch $core_x $core_width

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
  add_bump_straps $grid VDD_SLICE M8 [expr {$pitch / 2.0}] $slice_y $slice_height
  add_bump_straps $grid VSS M8 $pitch $slice_y $slice_height
  add_bump_straps $grid VDD_SLICE M9 [expr {$pitch / 2.0}] $slice_x $slice_width
  add_bump_straps $grid VSS M9 $pitch $slice_x $slice_width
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
