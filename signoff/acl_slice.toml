include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[vars]
build = "build/acl_slice/results/asap7/acl_slice/base"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]
vars = { SDC_DRIVING_CELLS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]
vars = { SDC_DRIVING_CELLS = "1" }

# Link budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["link_*", "rst_n", "bist_start", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.576]

[[timing.port]]
name = ["vrd_*", "rsp_*", "consumed", "ready", "bist_done", "bist_fail", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.576]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The top's SRAMs, for the bench at the top
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Committed views, as make handoff writes them from the routed slice
[[rebuilt]]
committed = "views/acl_slice/acl_slice.lef"
built = "build/handoff/lef/acl_slice.lef"

[[rebuilt]]
committed = "views/acl_slice/acl_slice_*.lib"
built = "build/handoff/lib/acl_slice_*.lib"
