include = ["signoff/kantele_acl.limits.toml", "signoff/kantele_acl.bumps.toml"]
design = "design.json"

[vars]
build = "build/kantele_acl/results/asap7/kantele_acl/base"
slice_build = "build/acl_slice/results/asap7/acl_slice/base"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kantele_acl.sdc"]
vars = { SCAN_EN_FREE = "0" }

[[mode]]
name = "func_off"
sdc = ["constraints/kantele_acl.sdc"]
vars = { SCAN_EN_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/kantele_acl.sdc"]
vars = { SCAN_EN_FREE = "0" }

# Port budgets beside the specification's
[[timing.port]]
name = ["scan_out"]
modes = ["func", "func_off"]
output_ns = [0.0, 0.384]

[[timing.port]]
name = ["pwr_slice_en"]
modes = ["func", "func_off"]
output_ns = [0.0, 0.384]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["pwr_slice_good"]
reason = "rail good from the board regulator, into the power controller's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port*request$*"]
reason = "register port request, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port*acknowledge$*", "u_cfg_port*idle$*"]
reason = "core acknowledge and idle flag, core_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port*port_write$*", "u_cfg_port*port_addr*", "u_cfg_port*port_wdata*"]
reason = "request fields, held while the request is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port*read_word*"]
reason = "read word, held from before the acknowledge and taken after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tdr*start*"]
reason = "BIST start pulse of one tck cycle, tck to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl*busy$*", "u_bist_ctrl*done$*"]
reason = "BIST busy and done, core_clk to tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl*fail*"]
reason = "BIST fail bits, held while done is high and taken while the synchronized done is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "tap_trst_n"]
modes = ["func", "func_off"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchronizer"

# Scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan_in carries nothing while scan_en is held low, since every scan flop then takes D (the equivalence check compares the netlist with scan_en at 0); the shift mode times it against tck"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# Fields that the specification leaves unused (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["out_tdata[157]", "out_tdata[158]", "out_tdata[159]"]
reason = "status bits 31 to 29 of the verdict are 0 by the specification (doc/interface.rst, Status)"

[[allow]]
what = "unread_input"
names = [
  "in_tdata[16]", "in_tdata[17]", "in_tdata[18]", "in_tdata[19]", "in_tdata[20]", "in_tdata[21]", "in_tdata[22]", "in_tdata[23]",
  "in_tdata[24]", "in_tdata[25]", "in_tdata[26]", "in_tdata[27]", "in_tdata[28]", "in_tdata[29]", "in_tdata[30]", "in_tdata[31]",
  "in_tdata[32]", "in_tdata[33]", "in_tdata[34]", "in_tdata[35]", "in_tdata[36]", "in_tdata[37]", "in_tdata[38]", "in_tdata[39]",
  "in_tdata[40]", "in_tdata[41]", "in_tdata[42]", "in_tdata[43]", "in_tdata[44]", "in_tdata[45]", "in_tdata[46]", "in_tdata[47]",
  "in_tdata[48]", "in_tdata[49]", "in_tdata[50]", "in_tdata[51]", "in_tdata[52]", "in_tdata[53]", "in_tdata[54]", "in_tdata[55]",
  "in_tdata[56]", "in_tdata[57]", "in_tdata[58]", "in_tdata[59]", "in_tdata[60]", "in_tdata[61]", "in_tdata[62]", "in_tdata[63]",
  "in_tdata[144]", "in_tdata[145]", "in_tdata[146]", "in_tdata[147]", "in_tdata[148]", "in_tdata[149]", "in_tdata[150]", "in_tdata[151]",
  "in_tdata[152]", "in_tdata[153]", "in_tdata[154]", "in_tdata[155]", "in_tdata[156]", "in_tdata[157]", "in_tdata[158]", "in_tdata[159]",
  "in_tdata[160]", "in_tdata[161]", "in_tdata[162]", "in_tdata[163]", "in_tdata[164]", "in_tdata[165]", "in_tdata[166]", "in_tdata[167]",
  "in_tdata[168]", "in_tdata[169]", "in_tdata[170]", "in_tdata[171]", "in_tdata[172]", "in_tdata[173]", "in_tdata[174]", "in_tdata[175]",
  "in_tdata[176]", "in_tdata[177]", "in_tdata[178]", "in_tdata[179]", "in_tdata[180]", "in_tdata[181]", "in_tdata[182]", "in_tdata[183]",
  "in_tdata[184]", "in_tdata[185]", "in_tdata[186]", "in_tdata[187]", "in_tdata[188]", "in_tdata[189]", "in_tdata[190]", "in_tdata[191]",
  "in_tdata[272]", "in_tdata[273]", "in_tdata[274]", "in_tdata[275]", "in_tdata[276]", "in_tdata[277]", "in_tdata[278]", "in_tdata[279]",
  "in_tdata[280]", "in_tdata[281]", "in_tdata[282]", "in_tdata[283]", "in_tdata[284]", "in_tdata[285]", "in_tdata[286]", "in_tdata[287]",
  "in_tdata[288]", "in_tdata[289]", "in_tdata[290]", "in_tdata[291]", "in_tdata[292]", "in_tdata[293]", "in_tdata[294]", "in_tdata[295]",
  "in_tdata[296]", "in_tdata[297]", "in_tdata[298]", "in_tdata[299]", "in_tdata[300]", "in_tdata[301]", "in_tdata[302]", "in_tdata[303]",
  "in_tdata[304]", "in_tdata[305]", "in_tdata[306]", "in_tdata[307]", "in_tdata[308]", "in_tdata[309]", "in_tdata[310]", "in_tdata[311]",
  "in_tdata[312]", "in_tdata[313]", "in_tdata[314]", "in_tdata[315]", "in_tdata[316]", "in_tdata[317]", "in_tdata[318]", "in_tdata[319]",
  "in_tdata[400]", "in_tdata[401]", "in_tdata[402]", "in_tdata[403]", "in_tdata[404]", "in_tdata[405]", "in_tdata[406]", "in_tdata[407]",
  "in_tdata[408]", "in_tdata[409]", "in_tdata[410]", "in_tdata[411]", "in_tdata[412]", "in_tdata[413]", "in_tdata[414]", "in_tdata[415]",
  "in_tdata[416]", "in_tdata[417]", "in_tdata[418]", "in_tdata[419]", "in_tdata[420]", "in_tdata[421]", "in_tdata[422]", "in_tdata[423]",
  "in_tdata[424]", "in_tdata[425]", "in_tdata[426]", "in_tdata[427]", "in_tdata[428]", "in_tdata[429]", "in_tdata[430]", "in_tdata[431]",
  "in_tdata[432]", "in_tdata[433]", "in_tdata[434]", "in_tdata[435]", "in_tdata[436]", "in_tdata[437]", "in_tdata[438]", "in_tdata[439]",
  "in_tdata[440]", "in_tdata[441]", "in_tdata[442]", "in_tdata[443]", "in_tdata[444]", "in_tdata[445]", "in_tdata[446]", "in_tdata[447]",
]
reason = "bits 63 to 16 of every 128-bit word are unused: the element is bits 127 to 64, and a first word adds only n and SL in bits 15 to 0 (doc/interface.rst, First word of a packet and Element fields of a word)"

# Hardened slice
[[macro]]
name = "acl_slice"
lef = "$slice_build/acl_slice.lef"
lib = { slow = "$slice_build/acl_slice_slow.lib", fast = "$slice_build/acl_slice_fast.lib", typical = "$slice_build/acl_slice_typical.lib" }
gds = "$slice_build/6_final.gds"

# SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Committed views, as make handoff writes them from the routed block, and
# the slice's timing views against those that the block was built and
# timed on
[[rebuilt]]
committed = "views/kantele_acl/kantele_acl.lef"
built = "build/handoff/lef/kantele_acl.lef"

[[rebuilt]]
committed = "views/kantele_acl/kantele_acl_*.lib"
built = "build/handoff/lib/kantele_acl_*.lib"

[[rebuilt]]
committed = "views/acl_slice/acl_slice_*.lib"
built = "$slice_build/acl_slice_*.lib"

# Faults of the project's own checks
# The view check must fail on a committed block abstract with one pin
# renamed. It reads the hand-off's netlists and slice abstract, which are
# over 1 MB.
[[fault]]
name = "view_pin_renamed"
build = "python3 scripts/check_views.py --rename-pin views/kantele_acl/kantele_acl.lef cfg_ack"
command = "make check-views"
says = "pin cfg_ack_renamed is not a port of the netlist"
needs = ["build/handoff/netlist/kantele_acl.v", "build/handoff/netlist/acl_slice.v", "build/handoff/lef/acl_slice.lef"]

# Off-and-on simulation
[[fault]]
name = "off_on_open_ready_clamp"
build = "python3 signoff/faults/netlist_fault.py build/kantele_acl/results/asap7/kantele_acl/base/6_final.v 'gen_slice[2].u_clamp/gen_bit[82].u_and' B --tie 1"
command = "python3 scripts/off_on_sim.py --netlist build/kantele_acl/results/asap7/kantele_acl/base/6_final.v --slice-netlist build/acl_slice/results/asap7/acl_slice/base/6_final.v --build build/netsim_offon"
says = "samples with an unknown output"
needs = ["build/kantele_acl/results/asap7/kantele_acl/base/6_final.v", "build/acl_slice/results/asap7/acl_slice/base/6_final.v"]
# Its netlist compile takes over 20 minutes, so it runs at release
release = true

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
says = "chain 5 does not close"
needs = ["build/kantele_acl/results/asap7/kantele_acl/base/6_final.v", "build/acl_slice/results/asap7/acl_slice/base/6_final.v"]
