# Threshold flavour share

# Open a database, or link a netlist on the kit's LEFs
if {![info exists ::env(VT_INPUT)] || ![file exists $::env(VT_INPUT)]} {
  puts "vt_share: missing input '[expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : ""}]', set VT_INPUT to an .odb or .v"
  exit 2
}
set input $::env(VT_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} elseif {[file extension $input] eq ".v"} {
  if {![info exists ::env(VT_TOP)]} {
    puts "vt_share: a netlist needs its top module in VT_TOP"
    exit 2
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $lef_dir/$memory.lef
  }
  # Add the slice abstract for the top
  if {[info exists ::env(VT_LEFS)]} {
    foreach lef $::env(VT_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $input
  link_design $::env(VT_TOP)
} else {
  puts "vt_share: $input is neither .odb nor .v"
  exit 2
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Threshold flavours of [$block getName] in $input"

# Count the logic cells by flavour, leaving out macros, taps, fill and decap
set counts {SLVT 0 LVT 0 RVT 0}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} {set flavour SLVT}
    {_ASAP7_75t_L$} {set flavour LVT}
    {_ASAP7_75t_R$} {set flavour RVT}
    default {
      dict incr unknown $name
      continue
    }
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# Refuse cells of no known flavour, since they would be left out of the share
if {[dict size $unknown]} {
  puts "vt_share: cells of no known flavour: $unknown"
  exit 2
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  puts "vt_share: no logic cells found"
  exit 2
}

# Print the table
puts [format "%-8s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour {SLVT LVT RVT} {
  set count [dict get $counts $flavour]
  set flavour_area [dict get $areas $flavour]
  puts [format "%-8s %8d %7.1f%% %12.1f %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}] $flavour_area [expr {100.0 * $flavour_area / $area}]]
}
puts [format "%-8s %8d %8s %12.1f" all $cells "" $area]

# Judge the SLVT share by count
set limit [expr {[info exists ::env(VT_SLVT_MAX_PCT)] ? $::env(VT_SLVT_MAX_PCT) : 25.0}]
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% of cells, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%% of cells, limit %.1f%%" $share $limit]
