# Early static IR estimate of the placed top

# Load the placed top with the typical views, where power is signed off.
# IR_STAGE names another stage's database of the same build.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS) $::env(SLOW_BLOCK_LIBS)] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "IR estimate of $::env(DESIGN_NAME) at $stage"

# Give M8 and M9 the extraction rules' resistance, as the final report does
source $::env(FLOW_SCRIPTS)/pre_final_report.tcl

# Set each instance's power at peak. The default activity gives the shape
# of the top's power, and the workload of the last full sign-off run its
# size (make signoff at 6dad04d): the top's cells drew 12.9 mW with the
# clock tree and the hold buffers, each slice 27.6 mW, and each SRAM its
# Liberty power on the workload plus the plan's figure, as sign-off counts
# it (2.94 + 4.0 mW for each 256x128, 5.72 + 1.5 mW for the register
# file). The cells' power at the default activity is scaled to that total,
# since the placed top has no tree and no hold buffers yet.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set cells_mw [expr {[info exists ::env(IR_CELLS_MW)] ? $::env(IR_CELLS_MW) : 12.9}]
set slice_mw [expr {[info exists ::env(IR_SLICE_MW)] ? $::env(IR_SLICE_MW) : 27.6}]
set sram_mw {fakeram_256x128 6.94 fakeregfile_64x64 7.22}
set_power_activity -input -activity $activity
set scene [sta::cmd_scene]
set cells {}
set cells_w 0.0
set blocks_mw 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {$master eq "acl_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
    set blocks_mw [expr {$blocks_mw + $slice_mw}]
  } elseif {[dict exists $sram_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] * 1e-3}]
    set blocks_mw [expr {$blocks_mw + [dict get $sram_mw $master]}]
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 971 "No peak power for macro [$inst getName] of $master."
  } else {
    set watts [lindex [sta::instance_power $cell $scene] 3]
    lappend cells $inst $watts
    set cells_w [expr {$cells_w + $watts}]
  }
}
if {$cells_w <= 0} {
  utl::error FLW 972 "The top's cells draw no power at activity $activity."
}
set scale [expr {$cells_mw * 1e-3 / $cells_w}]
foreach {inst watts} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
}
set block [ord::get_db_block]
puts [format "Peak power: top cells %.1f mW (%.2f mW at activity %s, scaled %.2f times), slices and SRAMs %.1f mW" \
  $cells_mw [expr {$cells_w * 1e3}] $activity $scale $blocks_mw]

# Write the bump sources as x, y, pad size and voltage, from the lattice
# that the power grid was laid under
source $::env(FLOW_SCRIPTS)/top_bumps.tcl
set plan [bump_plan $block $::env(BUMP_PITCH) $::env(BUMP_PAD)]
set files {}
foreach net {VDD VDD_SLICE VSS} {
  dict set files $net [open $::env(OBJECTS_DIR)/bumps_$net.vsrc w]
}
set counts {VDD 0 VDD_SLICE 0 VSS 0}
foreach bump [dict get $plan bumps] {
  lassign $bump net x y
  puts [dict get $files $net] "$x,$y,$::env(BUMP_PAD),[expr {$net eq "VSS" ? 0.0 : 0.7}]"
  dict incr counts $net
}
dict for {net file} $files {
  close $file
}
puts "Bumps: $counts, lattice origin [dict get $plan origin] um"

# Solve each rail from its own bumps
set report [open $::env(REPORTS_DIR)/ir_estimate.txt w]
puts $report "Static IR estimate of $::env(DESIGN_NAME) at $stage: top cells $cells_mw mW, shaped by activity $activity; slices $slice_mw mW each; SRAMs $sram_mw mW"
foreach net {VDD VDD_SLICE VSS} {
  set voltage [expr {$net eq "VSS" ? 0.0 : 0.7}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::redirectStringBegin
  analyze_power_grid -net $net -vsrc $::env(OBJECTS_DIR)/bumps_$net.vsrc -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  set text [utl::redirectStringEnd]
  puts $text
  puts $report "$net:"
  puts $report $text

  # Report the worst drop at the top's cells, its SRAMs and the slices
  # apart. The solver hangs each slice's current on one node at its
  # centre, so the slices' own figure overstates the drop of a current
  # that the slice spreads over its grid.
  set worst {}
  set file [open $::env(REPORTS_DIR)/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set group [expr {[$master getName] eq "acl_slice" ? "slices" : [$master isBlock] ? "SRAMs" : "cells"}]
    set drop [expr {abs($volts - $voltage)}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $name $x $y]
    }
  }
  close $file
  dict for {group entry} $worst {
    lassign $entry drop name x y
    set line [format "%s worst at the %s: %.2f%% (%.1f mV) at %s, x %s y %s um" $net $group [expr {100.0 * $drop / 0.7}] [expr {1000.0 * $drop}] $name $x $y]
    puts $line
    puts $report $line
  }
}
close $report

# Draw the rails' pictures in the GUI when IR_PICTURES is set
if {[info exists ::env(IR_PICTURES)]} {
  source [file join [file dirname [info script]] ir_picture.tcl]
}
