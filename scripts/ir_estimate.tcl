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

# Write the bump sources as x, y, pad size and voltage: each rail's bumps on
# the pitch, supply bumps at half a pitch in from the die corner, VSS bumps
# half a pitch beside them. A supply bump over a partition feeds VDD_SLICE,
# any other feeds VDD.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set files {}
foreach net {VDD VDD_SLICE VSS} {
  dict set files $net [open $::env(OBJECTS_DIR)/bumps_$net.vsrc w]
}
set counts {VDD 0 VDD_SLICE 0 VSS 0}
for {set x [expr {$pitch / 2.0}]} {$x < $width} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$pitch / 2.0}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    set net VDD
    foreach area $partitions {
      lassign $area x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set net VDD_SLICE
      }
    }
    puts [dict get $files $net] "$x,$y,$pad,0.7"
    dict incr counts $net
    if {$x + $pitch / 2.0 < $width && $y + $pitch / 2.0 < $height} {
      puts [dict get $files VSS] "[expr {$x + $pitch / 2.0}],[expr {$y + $pitch / 2.0}],$pad,0.0"
      dict incr counts VSS
    }
  }
}
dict for {net file} $files {
  close $file
}
puts "Bumps: $counts"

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
}
close $report
