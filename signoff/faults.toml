# Faults for the project's own checks

# Off-and-on simulation
[[fault]]
name = "off_on_open_ready_clamp"
build = "python3 signoff/faults/netlist_fault.py build/kantele_acl/results/asap7/kantele_acl/base/6_final.v 'gen_slice[2].u_clamp/gen_bit[82].u_and' B --tie 1"
command = "python3 scripts/off_on_sim.py --netlist build/kantele_acl/results/asap7/kantele_acl/base/6_final.v --slice-netlist build/acl_slice/results/asap7/acl_slice/base/6_final.v --build build/netsim_offon"
says = "samples with an unknown output"
needs = ["build/kantele_acl/results/asap7/kantele_acl/base/6_final.v", "build/acl_slice/results/asap7/acl_slice/base/6_final.v"]

# Four-state simulation
[[fault]]
name = "four_state_open_scan_out_gate"
build = "python3 signoff/faults/netlist_fault.py build/acl_slice/results/asap7/acl_slice/base/6_final.v scan_out_gate_0 B --tie 1"
command = "python3 scripts/four_state_sim.py --level acl_slice --netlist-only --netlist build/acl_slice/results/asap7/acl_slice/base/6_final.v"
says = "samples had an unknown control output"
needs = ["build/acl_slice/results/asap7/acl_slice/base/6_final.v"]

# Scan shift simulation
[[fault]]
name = "scan_shift_cut_chain"
build = "python3 signoff/faults/netlist_fault.py build/acl_slice/results/asap7/acl_slice/base/6_final.v 'u_prefix/value[17][0]' SI --tie 0"
command = "python3 scripts/scan_shift_sim.py --level acl_slice --netlist build/acl_slice/results/asap7/acl_slice/base/6_final.v"
says = "FAIL scan shift: 1 of the checks failed"
needs = ["build/acl_slice/results/asap7/acl_slice/base/6_final.v"]

# Floorplan check
[[fault]]
name = "floorplan_routing_layer"
patch = "signoff/faults/floorplan_layer.patch"
command = "make check-floorplan-slice NUM_CORES=2"
says = "FAIL routing_layer"
needs = ["build/acl_slice/results/asap7/acl_slice/base/3_place.odb"]

# Memory BIST simulation
[[fault]]
name = "bist_swapped_fail_bits"
build = "python3 signoff/faults/netlist_fault.py build/kantele_acl/results/asap7/kantele_acl/base/6_final.v u_slice1 bist_fail --swap 0 1"
command = "python3 scripts/bist_sim.py --runs stuck_256x32 --jobs 1"
says = "fail bits 00010, expected 00020"
needs = ["build/kantele_acl/results/asap7/kantele_acl/base/6_final.v", "build/acl_slice/results/asap7/acl_slice/base/6_final.v"]

# Scan chain description
# The script compares its chains with the scan shift simulation's logs in
# build/netsim, so make scan-sim must have run before this fault is tried.
[[fault]]
name = "scan_chains_cut_chain"
build = "python3 signoff/faults/netlist_fault.py build/acl_slice/results/asap7/acl_slice/base/6_final.v 'u_prefix/value[17][0]' SI --tie 0"
command = "python3 scripts/scan_chains.py"
says = "chain 1 does not close"
needs = ["build/kantele_acl/results/asap7/kantele_acl/base/6_final.v", "build/acl_slice/results/asap7/acl_slice/base/6_final.v"]
