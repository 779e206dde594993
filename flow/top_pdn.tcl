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

# Lay a supply rail and VSS in pairs on the upper grid's tracks, the supply
# strap on each supply track and VSS on the track after it. A position
# counts from the die corner, an offset from the grid's own corner. pdngen
# takes the offset modulo the pitch, so the first strap may stand up to
# half its width over the grid's edge, into the halo or the core margin,
# and the last pair ends inside the grid. Both nets go in one stripe
# command, since pdngen drops the straps of a second command on the same
# layer of a grid when they stand this close to the first's.
proc add_pairs {grid nets layer first origin extent} {
  set width $::upper_width
  set period [dict get $::upper_grid period]
  set offset [expr {fmod($first - $origin, $period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $period}]
  }
  set count [expr {int(floor(($extent - $width / 2 - $period / 2 - $offset) / $period)) + 1}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$period / 2 - $width}] -pitch $period \
    -offset [format %.3f $offset] -number_of_straps $count -nets $nets
}

# Place the upper grid's tracks. M8 and M9 carry power alone, so each has a
# strap every 3.125 um, 16 to a bump pitch, alternately on a supply and a
# VSS track. The supply tracks start on the supply bump lines, so that
# every supply pad covers three straps of its rail and every VSS pad two.
# The straps cover the whole die at this pitch, and no cell draws from a
# bump through one layer over a long run.
set ::upper_width 2.0
set ::upper_grid [dict create period [expr {$pitch / 8.0}] supply_x [expr {$die_x + $origin_x}] supply_y [expr {$die_y + $origin_y}]]

# Over each partition, two supply tracks of every eight carry VDD, halfway
# between a supply and a VSS bump line, so that VDD crosses the partitions
# every 25 um in both directions and reaches the channels from every band
# and pocket. The other six, three of them under each VDD_SLICE pad, carry
# the slice rail. pdngen takes no net into a partition's grid that the
# partition has no pin of, so the partition's grid lays the slice rail on
# all eight and flow/top_post_pdn.tcl hands the two to VDD.
dict set ::upper_grid always_on [expr {$pitch / 4.0}]
dict set ::upper_grid always_on_pitch [expr {$pitch / 2.0}]

# Build the always-on grid: rails, the stock M5 and M6 straps, M7 straps,
# and every M8 and M9 track
set supply_x [dict get $::upper_grid supply_x]
set supply_y [dict get $::upper_grid supply_y]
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
add_pairs core {VDD VSS} M8 $supply_y $core_y $core_height
add_pairs core {VDD VSS} M9 $supply_x $core_x $core_width

# Space the cuts between M6 and M7 and between M8 and M9, since pdngen's
# default via arrays break the deck's cut spacing there
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each partition's M6 pins from M7 straps at half the core grid's
# pitch, and lay the same M8 and M9 tracks over it with the slice rail and
# VSS. Sign-off hangs a slice's current on its M6 pins at the slice's
# centre line, and at the core grid's M7 pitch the VSS current ran up to
# 3.9 um along those 0.288 um pins to the next M7 strap (about 13 mV in
# the pass's sign-off). Offsets count from each slice's own corner, so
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
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD_SLICE VSS}
  add_pairs $grid {VDD_SLICE VSS} M8 $supply_y $slice_y $slice_height
  add_pairs $grid {VDD_SLICE VSS} M9 $supply_x $slice_x $slice_width
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the SRAMs' M4 supply bars to M8 through M5 and M6 straps at four
# times the core grid's density and M7 straps at twice it. Sign-off hangs
# each SRAM's current on one node, and on the core grid the register
# file's 10 mA reached M6 through ten M5 to M6 vias, its node 11 mV below
# the grid around it in the pass's sign-off. The vertical straps start
# 1.5 um in from the west edge, clear of the signal pins.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "acl_slice"} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
