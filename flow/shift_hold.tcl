# Hold repair of the shift mode, in a session of its own
#
# The flow's own sessions read the functional constraints, in which scan_en
# and scan_mode are held low: chain hops, the test data registers on tck and
# the hops between the core, cfg and tck trees (one clock in shift) then get
# no hold repair. Run chan missed shift hold by 748 ps at the slow corner on
# 154 endpoints. OpenSTA in this OpenROAD loses the default mode's
# constraints once a second mode is read (read_sdc -mode), so this step
# reads the shift constraints alone, on the tree's database, repairs hold
# at both corners and writes the stage that global route reads.
#
# It reads 4_1_cts.odb and writes 4_cts.odb, so that it can run again.
# Before the repair it lengthens the tck and cfg delay lines to the core
# register tree's mean arrival in shift (flow/shift_lines.tcl), and moves
# the short scan-in loads of the guarded functional nets to buffers.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(ACL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement

puts "Shift mode before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# Lengthen the delay lines of flow/clock_delay.tcl to the core tree
# (flow/shift_lines.tcl), then estimate again
if {[info exists ::env(SHIFT_LINE_REFERENCE)]} {
  source $::env(FLOW_SCRIPTS)/shift_lines.tcl
  estimate_parasitics -placement
  puts "Shift mode with the lines lengthened"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
}

# Read the functional mode's near-critical nets (flow/func_critical.tcl)
set block [ord::get_db_block]
set critical {}
set listing $::env(RESULTS_DIR)/4_1_func_critical.txt
if {![file exists $listing]} {
  utl::error FLW 931 "$listing is missing: flow/func_critical.tcl writes it."
}
set stream [open $listing]
foreach name [split [string trim [read $stream]] "\n"] {
  # The list has the timer's names; the database escapes brackets
  set net [$block findNet [string map {"[" "\\[" "]" "\\]"} $name]]
  if {$net eq "NULL"} {
    # Port nets keep the port's plain name
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 932 "Guarded net $name is not in the database."
  }
  lappend critical $net
}
close $stream

# Move short chain hops off the guarded nets
# A guarded net that also feeds a scan-in pin cannot be padded, so each
# scan-in load whose shift hold slack is under the margin moves to a buffer
# of its own beside the driver, and the repair pads the buffer's net. The
# kit's delay cells (HB*xp67) are on the flow's dont-use list. Only hops
# straight from a register output move. Behind a port or a buffer the hop
# can be a near-critical functional path itself: on the revision 2 pass's
# tree the chain head from scan_in[1] to u_merge/queue[100] has the port's
# 384 ps budget in func, and a buffer there took functional setup at SS
# from -164.7 to -178.0 ps (placement estimate).
set margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set scan_in_buffer BUFx2_ASAP7_75t_R
if {[[ord::get_db] findMaster $scan_in_buffer] eq "NULL"} {
  utl::error FLW 934 "Buffer $scan_in_buffer is not in the library."
}
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net $critical {
  set driver [$net getFirstOutput]
  if {[$net isDoNotTouch] || $driver eq "NULL" || [[$driver getMTerm] getName] ni {Q QN}} {
    continue
  }
  set loads {}
  set worst {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set slack [get_property $pin slack_min]
    if {$slack < $margin} {
      lappend loads $pin
      lappend worst [format %.1f $slack]
    }
  }
  if {![llength $loads]} {
    continue
  }
  # Place the buffer on the register
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $scan_in_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name shift_scan_in -net_name shift_scan_in
  puts "Shift hold repair: [$net getName] scan-in [join [lmap pin $loads {get_full_name $pin}] { }] at $worst ps moved to a buffer"
  incr moved [llength $loads]
}
puts "Shift hold repair: $moved scan-in loads under $margin ps moved off guarded nets"
estimate_parasitics -placement

# Leave the guarded nets alone, and note their pins after the move
# The pins are compared by name, because a buffer ahead of one load keeps
# the net's pin count.
set guarded {}
foreach net $critical {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend guarded [list $net [lsort [lmap iterm [$net getITerms] {$iterm getName}]]]
  }
}
puts "Shift hold repair: [llength $guarded] functional nets guarded"

set before [llength [$block getInsts]]
set percent [expr {[info exists ::env(REPAIR_BUFFER_PERCENT)] ? $::env(REPAIR_BUFFER_PERCENT) : 20}]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
  puts "Shift hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Release the guard, and stop if the repair changed a guarded net
set changed 0
foreach entry $guarded {
  lassign $entry net pins
  $net setDoNotTouch 0
  if {[lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne $pins} {
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 933 "The shift hold repair changed $changed guarded functional nets."
}

puts "Shift mode after repair: [expr {[llength [$block getInsts]] - $before}] cells added"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
