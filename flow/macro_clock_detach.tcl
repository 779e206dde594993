# Take the SRAMs' clock pins off the clock tree (before the tree)
#
# The tree builder puts the SRAMs on a tree of their own and balances it
# coarsely against the registers: in trial tv3 of the top the action SRAMs
# and the reorder buffer's register file were clocked 180 to 330 ps before
# the registers that write them, which set the worst setup paths. This
# script records each SRAM clock pin with its net and the register clock
# pins on that net, and disconnects the SRAM pins. flow/macro_clock_attach.tcl
# hangs each on the leaf net of its nearest such register once the tree is
# built, so that it takes the registers' arrival.
#
# MACRO_CLOCK_MASTERS lists the SRAM masters; MACRO_CLOCK_PINS their clock
# pins. Hook scripts are sourced inside a procedure, so the record is global.

set ::acl_macro_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(MACRO_CLOCK_MASTERS) $master] < 0} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro_clock_detach: [$inst getName]/$pin has no net"
    }
    # The registers on the same net: their clock pins stay behind buffers
    # of this net's tree after it is built
    set sinks {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
        continue
      }
      if {[string match DFF* [[$other_inst getMaster] getName]] || [string match SDF* [[$other_inst getMaster] getName]]} {
        lappend sinks [list [$other_inst getName] [[$other getMTerm] getName]]
      }
    }
    if {[llength $sinks] == 0} {
      error "macro_clock_detach: no register shares the clock net [$net getName] of [$inst getName]/$pin"
    }
    lappend ::acl_macro_clocks [list [$inst getName] $pin [$net getName] $sinks]
    $iterm disconnect
    puts "SRAM clock [$inst getName]/$pin taken off [$net getName] ([llength $sinks] registers share it)"
  }
}
if {[llength $::acl_macro_clocks] == 0} {
  error "macro_clock_detach: no SRAM clock pin found for $::env(MACRO_CLOCK_MASTERS)"
}
