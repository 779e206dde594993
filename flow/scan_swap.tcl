# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and Vt. The two masters
# differ in pin count, so odb's swapMaster refuses them: each flop is
# rebuilt under its own name with its nets, and SE joins the scan enable.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan master for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Report what stays out of the chains
puts "Scan swap: $swapped flops now SDFH, [llength $kept] sequential cells kept"
foreach name $kept {
  puts "  kept $name"
}
