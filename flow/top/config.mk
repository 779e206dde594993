# kantele_acl block top

export DESIGN_NAME = kantele_acl
export DESIGN_NICKNAME = kantele_acl
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + n for n in json.load(open("design.json"))["files"]))')
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/kantele_acl.sdc
export ACL_SDC = $(SDC_FILE)

# Slice views and memories
# The slice is a black box here: synthesis takes its ports from its Liberty.
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/acl_slice/results/asap7/acl_slice/base
export SLOW_BLOCK_LIBS = $(SLICE_RESULTS)/acl_slice_slow.lib
export FAST_BLOCK_LIBS = $(SLICE_RESULTS)/acl_slice_fast.lib
export TYPICAL_BLOCK_LIBS = $(SLICE_RESULTS)/acl_slice_typical.lib
export MACRO_LEFS = $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(SLICE_RESULTS)/acl_slice.lef
# The final GDS takes the routed slice's layout. The register file has an
# abstract alone, like the RAMs, and stays an empty cell in the merge.
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# The slice's SRAM wrappers stand in the file list too, and the front end
# needs their macros' ports even though the slice is a black box
export ADDITIONAL_LIBS += $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeram_256x64.lib

# Floorplan
# runs/floorplan.rst derives the die from the slice's size. The west
# band, channel, east band and south pocket follow the plan.
export SLICE_WIDTH = 114.48
export SLICE_HEIGHT = 71.82
export WEST_BAND = 30
export CHANNEL = 12
export EAST_BAND = 46
export SOUTH_POCKET = 40
export TOP_MARGIN = 1.08
export DIE_AREA = 0 0 316.98 198.18
export CORE_AREA = 1.08 1.08 315.9 197.1

# Keep-out of the voltage and process monitor on the south edge, 40% in
# from the west
export KEEPOUT_SIZE = 35
export KEEPOUT_CENTER = 0.4
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7

# Keep cells out of the east column's horizontal channel (flow/top_floorplan.tcl)
export EAST_CHANNEL_FREE ?= 1

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export UPF_FILE = $(PROJECT_ROOT)/upf/kantele_acl.upf
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl
# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_WIRE_LAYER = M5
# A BUFx12 tree: a BUFx24 wire buffer found no legal site in one run (DPL-0036)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export REPAIR_BUFFER_PERCENT = 40
export TNS_END_PERCENT = 5
# Delay lines ahead of tck's register tree and the cfg tree
# (flow/clock_delay.tcl), at about 24 ps a buffer at the slow corner: the
# test data registers stood 756 ps ahead of the shift mean in run chan. On
# run t3's tree, 28 buffers on the cfg tree left the cfg port's inputs
# 138 ps short of hold in shift, and 17 left the crossings from the cfg
# port into the core 109 ps short; 23 stands between
export CLOCK_DELAY_LINES = tck_regs 30 cfg_clock 23
# The shift mode's hold repair after the tree (flow/shift_hold.tcl): its
# margin, and the functional setup slack (ps) under which it leaves a net
# alone (flow/func_critical.tcl)
export SHIFT_HOLD_MARGIN = 30
export SHIFT_HOLD_GUARD = 700

# Global route
# The repair after global route stops the flow when it runs out of buffers,
# which the top's hold misses still do, so it is left out here.
export SKIP_INCREMENTAL_REPAIR = 1
export CLEAR_CLOCK_NDR = 1

# Routing
# A global route that ends with overflow still writes its database, and
# detailed route ends with iteration 1, its second (the first took 39
# minutes and left 50,374 violations on run chan), so that a floorplan that
# does not yet route reaches GDS and sign-off with its misses listed
# (runs/top_routing.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export DETAILED_ROUTE_END_ITERATION = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_drt.tcl

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
export ACTION_ORDER = *u_action/u_low* *u_action/u_high*
export REORDER_PATTERN = *u_reorder/u_array*

# Bumps
# Each rail's bumps stand on a 50 um grid. Supply bumps over a partition
# carry VDD_SLICE and the others VDD, with VSS offset by half a pitch.
export BUMP_PITCH = 50
export BUMP_PAD = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Spread below the stock density, since the west band reached 60 to 75%
# cell area at 0.55 (run base)
export PLACE_DENSITY ?= 0.42

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 1500
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_TARGETS = inst:u_and_
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_FIRST = *stage1*
# Tile levels of the scan enable's and scan mode's buffer trees
# (flow/scan_buffers.tcl): both are constant under case analysis, so no
# repair buffers them, and run chan's two-level enable tree left 2.1 ns of
# slew on its trunk and 0.91 ns on scan mode's unbuffered net
export SCAN_ENABLE_TILES = 8 32 96 192
export SCAN_MODE_PORT = scan_mode
export SCAN_MODE_TILES = 32 96 192
# Stronger leaves, upper levels and root than the slice's: on run t5's
# tree the BUFx4 leaves gave dense element-buffer flops 336 ps and the root
# gave its four 192 um buffers 564 ps (runs/top_shift_hold.rst)
export SCAN_TREE_LEAF = BUFx6f_ASAP7_75t_R
export SCAN_TREE_UPPER = BUFx16f_ASAP7_75t_R
export SCAN_TREE_ROOT = BUFx24_ASAP7_75t_R
