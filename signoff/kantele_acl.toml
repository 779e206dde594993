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
name = ["scan_in", "scan_out"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.384]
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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "tap_trst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the resets on tck"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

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

# Figures the bench prints
# Three elements a cycle for long lists at 400 Gb/s, on back-to-back 63- and 127-SID packets
[[goal]]
figure = "bench_very_long_list_elements_per_kcycle"
min = 3000

# Coverage
[[coverage.exclude]]
module = "acl_action"
text = ["if (!tcmd_valid) begin"]
reason = "the registers lower tcmd_valid on the done pulse, which is the same edge that moves the action sequencer from ANSWER to FINISH, so FINISH always sees it low"
