# Cell count of one level

# Open the stage's database, by default the synthesized one
set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Cell count of $::env(DESIGN_NAME) at $stage"

# Sort the instances into groups by master
set groups {flops 0 buffers 0 inverters 0 ties 0 clock 0 logic 0 physical 0 macros 0}
set vt {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr groups macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr groups physical
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr groups flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr groups buffers
  } elseif {[regexp {^INV} $name]} {
    dict incr groups inverters
  } elseif {[regexp {^TIE} $name]} {
    dict incr groups ties
  } elseif {[regexp {^ICG} $name]} {
    dict incr groups clock
  } else {
    dict incr groups logic
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr vt $flavour
  }
  set cell_area [expr {$cell_area + $area}]
}

# Print the table
set cells [expr {[dict get $groups flops] + [dict get $groups buffers] + [dict get $groups inverters] + [dict get $groups ties] + [dict get $groups clock] + [dict get $groups logic]}]
set report [open $::env(REPORTS_DIR)/cell_count_$stage.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-24s %8s" group count]
  dict for {group count} $groups {
    puts $channel [format "%-24s %8d" $group $count]
  }
  puts $channel [format "%-24s %8d" "cells (no physical)" $cells]
  dict for {flavour count} $vt {
    puts $channel [format "%-24s %8d %5.1f%%" "Vt $flavour" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $channel [format "%-24s %10.1f um2" "cell area" $cell_area]
  puts $channel [format "%-24s %10.1f um2" "macro area" $macro_area]
}
close $report
