# acl_slice partition

export DESIGN_NAME = acl_slice
export DESIGN_NICKNAME = acl_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
# The slice takes every file of design.json up to its own top module.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; f = json.load(open("design.json"))["files"]; print(" ".join("$(PROJECT_ROOT)/" + n for n in f[: f.index("rtl/acl_slice.sv") + 1]))')
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/acl_slice.sdc
export ACL_SDC = $(SDC_FILE)

# Memories
export MACRO_LEFS = $(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Floorplan
# The core is sized for 53% utilization of cells and SRAMs after the
# synthesis of revision 2, as runs/floorplan.rst derives.
export SLICE_CORE_WIDTH ?= 154.062
export SLICE_CORE_HEIGHT ?= 96.12
export SLICE_MARGIN = 1.08
export DIE_AREA := 0 0 $(shell echo "$(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
export CORE_AREA := $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_CORE_WIDTH) + $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN)" | bc)
export TARGET_UTILIZATION = 53

# SRAM row, west to east in data-flow order, with the pin channel widths.
# The row stands flush with the south and east core edges.
export SRAM_ORDER = *u_field_a* *u_field_b* *u_combine* *u_combination*
export SRAM_ORIENTATIONS = MY R0 MY R0
export SRAM_CHANNELS = 12 2 14

# Cell regions for global placement (flow/slice_macros.tcl). The packet
# merge stands in a box at the east edge just north of the combination
# table, at the returns, clear of the pin edge by the offset (um).
export MERGE_REGION_OFFSET = 4
export MERGE_REGION_WIDTH = 8
export MERGE_REGION_Y = 44
export MERGE_REGION_HEIGHT = 20
export MERGE_REGION_CELLS = u_merge/*

# Each bank of the element buffer stands in a box of its own (x1 y1 x2 y2
# from the core's lower left corner, um), west of the SRAM row and north of
# it as far as the prefix table's room at the east end, and each group of
# its bits in a quarter of that box with its own select copies. A band of
# the core's height at the west edge, which held every bank at once, left
# 2,624 overflowed edges at global route (runs/slice_routing.rst); these
# boxes keep each bank at the density that free placement gave it. The gaps
# (um) hold the banks' clock gates and the read side, and the strip at the
# west edge the input register. BUFFER_WIDTH and BUFFER_GROUPS follow
# rtl/slice_buffer.sv.
export BUFFER_WIDTH = 66
export BUFFER_GROUPS = 4
export BUFFER_BANK_BOXES = 3.5 0 43 57  43 0 82.2 57  3.5 57 61 96.12  61 57 119 96.12
export BUFFER_READ_POINT = 52 57
export BUFFER_BANK_GAP = 3
export BUFFER_GROUP_GAP = 1.5
export BUFFER_LABEL_FANOUT = 40
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_post_global_place.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl

# Routing
# M2 to M6 are the slice's own. The top's channels hold its wires without
# the M6 corridors that revision 1 kept over the slice (runs/floorplan.rst).
# Global route derates every layer by 20% rather than the platform's 25%:
# at 25% the slice ended with 131 overflowed edges on M4 to M6 and at 20%
# with none (runs/slice_routing.rst), and detailed route must still end
# without a violation.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/slice_fastroute.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_post_pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62

# Clock tree
# The element buffer's 128 entry clock gates each drive 66 flops, so the tree
# step strengthens them first (flow/pre_cts.tcl), and estimates clock wires
# on M5 as the top does
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_WIRE_LAYER = M5
# Take the tree's non-default rules off again (flow/clock_ndr.tcl). Global
# route dropped them from the entry clocks a few nets at a time and started
# its 30 congestion iterations again after each drop, three times in 23
# minutes, as it did at the top.
export CLEAR_CLOCK_NDR = 1
# Leaf balance (flow/leaf_balance.tcl), after the tree or in the first round
# of the repair after routing. Both are off until a routed trial meets the
# 48 ps bar: the balance after the tree is lost in routing, and the routed
# balance took 2,419 buffers in the trial of runs/leaf_balance_trials.rst,
# which was not built to its end. flow/slice/trial_gate.mk moves the
# leaves behind each clock gate as one instead (runs/leaf_pass_build.rst).
export CTS_LEAF_BALANCE = 0
export ROUTE_LEAF_BALANCE = 0
export LEAF_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L
export LEAF_BALANCE_STEP = 17
export LEAF_BALANCE_PERCENTILE = 100
export LEAF_BALANCE_ROUNDS = 6

# Timing repair
# Setup keeps 40 ps: routing took 12 ps from the slack that global route
# estimated in run 6 and about 25 ps in run 7, which missed by 10.6 ps at
# a margin of 15 (u_context/index to u_lookup/rsp_data). Hold keeps 15 ps
# here and 10 ps in the repair after routing, which reads the extracted
# layout (ROUTE_HOLD_MARGIN). At 25 ps the element buffer's entries, whose
# data comes straight from the input register, all stood inside the margin
# after the tree: 11,065 endpoints took 8,130 buffers and the repair
# stopped (RSZ-0060); at 15 ps 1,522 endpoints took 2,388.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# Global route ends with a repair of its own (flow/slice_post_global_route.tcl):
# slew and capacitance once more with a margin (%), setup with a wider
# margin (ps), then hold on the input paths with SLICE_PORT_HOLD_MARGIN (ps)
# more than the others, against the 18 ps that detailed route took from
# them in the pass of revision 2. At 25 ps the input paths kept only 10.7 ps
# of setup here, since their registers' clocks come early at the slow corner
# and late at the fast one. With a slew margin of 20% and no second setup
# repair, the routed slice missed setup by 12.6 ps on the lane positions'
# write paths, which lost 61 ps against this stage, and a lane data net
# reached 352 ps of slew against 242 ps here.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_post_global_route.tcl
export SLICE_GRT_SLEW_MARGIN = 35
export SLICE_GRT_SETUP_MARGIN = 65
export SLICE_PORT_HOLD_MARGIN = 15

# Repair after routing
# One round. On the routed slice of fdbba2e it finds nothing to repair at
# the stage's margins and leaves the layout as routed (2.6 minutes on 4
# threads). Forced with a hold margin of 30 ps, it added 391 hold buffers,
# routed 2,124 nets again to 0 violations in 9 iterations in 51 minutes, and
# took hold at FF from +11.1 to +14.0 ps and setup at SS from +12.2 to
# +14.0 ps (runs/route_repair.rst).
export ROUTE_REPAIR_ROUNDS = 1

# Scan
# The element buffer's flops stand close together, so its scan-enable
# leaves take BUFx6f and at most 48 flops each (flow/scan_buffers.tcl), and
# a third level of 96 um tiles keeps the root's wires short
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 1500
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_TARGETS = port:scan_out
# Each chain leaves through an AND gate with scan_en, so that scan_out is 0
# in functional mode (flow/scan_stitch.tcl)
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R scan_en
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_TILES = 8 32 96
export SCAN_TREE_LEAF = BUFx6f_ASAP7_75t_R
export SCAN_TREE_LOADS = 48
