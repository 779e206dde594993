# Early static IR estimate of the placed top

# Load the placed top with the typical views, where power is signed off
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS) $::env(SLOW_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, as the final report does
source $::env(FLOW_SCRIPTS)/pre_final_report.tcl

# Take the default activity until the workload's activity is available.
# The SRAMs and the slices have no power in their views, so they draw the
# plan's figures: per SRAM as listed, and 1.5 W/mm2 over each partition.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set_power_activity -input -activity $activity
set sram_mw {fakeram_256x128 4.0 fakeregfile_64x64 1.5}
set slice_mw_per_mm2 1.5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_mw 0.0
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acl_slice"} {
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu / 1e6}]
    set power [expr {$slice_mw_per_mm2 * $area * 1e3}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set slice_mw [expr {$slice_mw + $power}]
  } elseif {[dict exists $sram_mw [$master getName]]} {
    set power [dict get $sram_mw [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set sram_total [expr {$sram_total + $power}]
  }
}
report_power
puts [format "Slices %.1f mW, top SRAMs %.1f mW, from the plan's figures" $slice_mw $sram_total]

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
puts $report "Static IR estimate at the default activity $activity, slices and SRAMs at the plan's power"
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
