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
# The layout's stages time the scan inputs on the ingress budget, a tighter
# bound than sign-off's in the functional modes
export SCAN_IN_BUDGET = 1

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
# runs/floorplan.rst derives the outline. The slice outline comes from the
# slice's own floorplan and is read from the slice's abstract, whose size
# flow/top_macros.tcl checks again. The die is as high as the south
# pocket, both slices of a column, the channel between them and the core
# margin, in whole rows, and 1.6 times as wide, in whole sites. The east band
# takes what the width leaves.
SLICE_SIZE := $(shell awk '/^MACRO acl_slice/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_RESULTS)/acl_slice.lef 2>/dev/null)
export SLICE_WIDTH ?= $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT ?= $(word 2,$(SLICE_SIZE))
export WEST_BAND = 30
export CHANNEL = 12
export SOUTH_POCKET = 40
export TOP_MARGIN = 1.08
TOP_OUTLINE := $(shell python3 -c 'import math, sys; w, h, band, channel, pocket, margin = map(float, sys.argv[1:]); core_h = math.ceil(round((pocket + 2 * h + channel - margin) / 0.27, 6)) * 0.27; die_h = core_h + 2 * margin; core_w = math.ceil(round((1.6 * die_h - 2 * margin) / 0.054, 6)) * 0.054; die_w = core_w + 2 * margin; print("%.3f %.3f %.3f %.3f %.3f" % (die_w, die_h, die_w - margin, die_h - margin, die_w - band - 2 * w - channel))' $(SLICE_WIDTH) $(SLICE_HEIGHT) $(WEST_BAND) $(CHANNEL) $(SOUTH_POCKET) $(TOP_MARGIN))
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export EAST_BAND = $(word 5,$(TOP_OUTLINE))

# Keep-out of the voltage and process monitor on the south edge, 40% in
# from the west
export KEEPOUT_SIZE = 35
export KEEPOUT_CENTER = 0.4
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7

# Regions of the top's units (flow/top_regions.tcl), by instance name; a
# name matches a unit when it is the unit or lies inside it. Each slice's
# clamps stand in a strip beside its east edge, where its returns leave,
# and its clock gate with the gate's enable register in a box beside its
# clock pin on the west edge. In the revision 2 pass the gate stood in the
# east strip, and its output crossed the slice to the clock pin: 354 ps
# of wire at the fast corner under global route's parasitics for slice 0,
# 186 ps for slice 1. The regions keep a strip along each pin edge free for the
# port buffers, which the flow adds after the regions are made. The packet
# queues stand in the east band beside the merge, and the dispatcher counts
# their credits: in the west band their pop loop through the merge missed
# setup by 878 ps after placement.
# The copy of the isolation register that drives a slice's clamps stands in
# a box of its own in the clamp strip, centred between the slice's consumed
# and ready pins, with the clamps of those two bits (82 and 88 of the
# slice's return word), which feed the dispatcher across the die. Left
# anywhere in the strip, slice 3's copy stood at its north end, drawn by its
# input from the power controller, and reached the consumed clamp through
# five buffers (-111.0 ps at placement). Alone in the box, it still reached
# that clamp through four, since the clamp followed its load north.
export REGION_WEST = u_ingress u_dispatch u_beat_link u_west_reset u_ingress_reset
export REGION_EAST = u_merge u_reorder u_action u_top_bist u_table_seq gen_slice[*].u_queue u_east_reset u_verdict_reset
export REGION_NORTH = u_cfg_port u_regs u_power u_tdr u_bist_ctrl u_scan_out u_core_reset u_core_reset_cfg u_cfg_reset u_tap_reset u_core_clk_mux u_cfg_clk_mux
export REGION_CLAMP = gen_slice[@].u_clamp
export REGION_ISO = gen_slice[@].u_iso_enable gen_slice[@].u_clamp/gen_bit[82].u_and gen_slice[@].u_clamp/gen_bit[88].u_and
export ISO_PINS = consumed ready
export ISO_HEIGHT = 6
export REGION_GATE = gen_slice[@].u_clk_enable gen_slice[@].u_clk_gate
export GATE_PIN = core_clk
export GATE_HEIGHT = 8
export REGION_GAP = 1
export IO_STRIP = 3
export CLAMP_WIDTH = 3

# East band SRAMs, south to north (flow/top_macros.tcl)
export EAST_MACROS = *u_action/u_low* *u_reorder/u_array* *u_action/u_high*

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_macro_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_global_place.tcl
# Beat link wires (flow/top_link_buffers.tcl): a buffer beside every link
# pin of a slice, and for the east column a trunk through the west column's
# horizontal channel and the vertical channel, with a repeater at most
# LINK_STEP um from the last
export LINK_PINS = link_*
export LINK_PIN_BUFFER = BUFx2_ASAP7_75t_R
# The regions leave a strip this wide beside the pins for the pin buffers,
# so that their legalization pushes no unit's cell out of its region. On
# placement without it, the link register's flops beside u_slice0's pins
# were pushed into its clock gate box.
export LINK_STRIP = 1.5
# Trunk buffers stand at the channel's west mouth and at the branch point
# in the vertical channel, with no repeater between them (161 um) nor on
# the way to u_slice3's pins (at most 118 um). With BUFx8 repeaters every
# 90 um, the path to u_slice3 took five stages of about 60 ps at the slow
# corner after the link register's own 160 ps, and setup on the link
# stood at +23 ps on global route's parasitics.
export LINK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export LINK_STEP = 170
export LINK_STATION_PITCH = 2.5
export LINK_PIN_GAP = 1
export SLICE_PIN_BUFFERS = rst_n bist_start scan_in*
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export UPF_FILE = $(PROJECT_ROOT)/upf/kantele_acl.upf
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl
# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# A buffer ahead of each clock mux's tck input keeps the tree builder from
# cloning the mux (flow/pre_cts.tcl)
export CLOCK_MUX_TCK_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
# Planned trunk (flow/clock_trunk.tcl): the root mux at the clock port, a
# tap for each slice clock gate, each SRAM, each 32 um tile of clock gates
# and the registers of each band, pocket and channel, and trunk buffers on
# a 2 um grid of the free area at most 70 um apart. The tree builder builds
# only the trees below the register taps, behind the top's own clock gates
# and of cfg_clock and tck, with its stock arguments but
# -repair_clock_nets, whose wire repeaters had landed on the old tree's
# long nets (wire3147, 323.7 ps of slew). The trunk's long nets get a rule
# of twice the spacing (flow/clock_ndr.tcl).
export CLOCK_TRUNK_ROOT = u_core_clk_mux/u_mux
export CLOCK_TRUNK_PORT = core_clk
export CLOCK_TRUNK_STEP = 70
export CLOCK_TRUNK_GRID = 2
export CLOCK_GATE_TILE = 32
export CLOCK_TRUNK_OTHER_NETS = tck cfg_clock
export CLOCK_TRUNK_CTS_ARGS = -sink_clustering_enable -distance_between_buffers 60
export CLOCK_TRUNK_RULE_NETS = clock_root_net clock_delay_net clock_trunk_*
export CLOCK_SLICE_DRIVER = BUFx24_ASAP7_75t_R
# After the tree every tap, then every leaf, is delayed to the slices'
# registers, taken as each slice's clock pin plus the middle of its view's
# shortest and longest clock tree path (flow/clock_balance.tcl), with
# buffers of SLICE_DELAY_STEP ps. The gates are found by SLICE_DELAY_GATES
# and the slices by SLICE_DELAY_BLOCK.
export CLOCK_BALANCE_PERCENTILE = 100
# The trunk gives every SRAM a tap beside its clock pins. The SRAMs'
# masters and clock pins below serve the flow without the trunk, where the
# pins leave the tree while it is built and join the leaf net of their
# nearest register after it (flow/macro_clock_detach.tcl,
# flow/macro_clock_attach.tcl): in the revision 2 pass the register file's
# write clock then hung on a leaf that the tree reached through wire
# buffers from a tap near the die's centre, and its inputs missed hold by
# 71 ps at the fast corner.
export MACRO_CLOCK_MASTERS = fakeram_256x128 fakeregfile_64x64
export MACRO_CLOCK_PINS = clk wclk rclk
export SLICE_DELAY_BLOCK = acl_slice
export SLICE_DELAY_BLOCK_CLOCK = core_clk
export SLICE_DELAY_CLOCK = core_clk
export SLICE_DELAY_GATES = gen_slice*u_clk_gate/u_icg
export SLICE_DELAY_GATE_PIN = CLK
export SLICE_DELAY_STEP = 23.6
# A BUFx12 tree: a BUFx24 wire buffer found no legal site in one run (DPL-0036)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export REPAIR_BUFFER_PERCENT = 40
export TNS_END_PERCENT = 5
# Keep the planned buffers: the link's, the slices' pin buffers and the
# trunks of the scan trees. On the first top build on the closed slice,
# repair_timing's unbuffering took two slice pin buffers off after the
# tree, and one scan input of u_slice2 then took 1,065 ps of slew through
# 127 um of wire that no limit covered, since the slice's views carry none
# at their pins (setup -303.6 ps at global route).
export SKIP_BUFFER_REMOVAL = 1
# Delay lines ahead of tck's register tree and the cfg tree
# (flow/clock_delay.tcl), at about 24 ps a buffer at the slow corner: the
# test data registers stood 756 ps ahead of the shift mean in run chan. On
# run t3's tree, 28 buffers on the cfg tree left the cfg port's inputs
# 138 ps short of hold in shift, and 17 left the crossings from the cfg
# port into the core 109 ps short; 23 stands between
export CLOCK_DELAY_LINES = tck_regs 30 cfg_clock 23
# The shift hold step lengthens both lines to the mean arrival of the
# registers under the core clock mux (flow/shift_lines.tcl): on the revision
# 2 pass's tree the cfg port's registers stood 586 ps ahead of the core's at
# the fast corner, since the tree builder put 39 buffers ahead of the core
# register tree for the slices' insertion delay
export SHIFT_LINE_REFERENCE = u_core_clk_mux/u_mux
# The shift mode's hold repair after the tree (flow/shift_hold.tcl): its
# margin, and the functional setup slack (ps) under which it leaves a net
# alone (flow/func_critical.tcl)
export SHIFT_HOLD_MARGIN = 30
export SHIFT_HOLD_GUARD = 700

# Global route
# Global route must end without overflow and detailed route runs until it
# converges, with the stock settings of both. The repair after global
# route runs: revision 1 left it out because the element buffers' hold
# misses exhausted its buffers, and those buffers are now in the slices.
export CLEAR_CLOCK_NDR = 1
# Global route derates the layers by 20% (flow/top_fastroute.tcl). The
# floorplan stores the derate in the database, so global route sets it
# again.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_global_route.tcl
# One repair round runs on the routed top (flow/post_route_repair.tcl). On
# the routed top of 6dad04d it added 826 cells and resized 611, routed
# 4,299 nets again to 0 violations in 5 iterations after one restart at
# DRT-1231, and took setup at SS from -129.9 to -84.6 ps, hold at FF from
# -71.0 to -38.4 ps and the electrical pins at SS from 300 to 26. A second
# round stopped in repair_design with EST-0104 (runs/route_repair.rst).
# On build ndr the round made the top worse: setup at SS went from -66.1
# to -80.8 ps and the worst slew from 467 to 1,137 ps, at the command data
# into the link register, since repair_design's buffers over the slices
# were legalized up to 120 um away (runs/route_eco.rst). The top runs no
# round; the timing ECO below takes its place.
export ROUTE_REPAIR_ROUNDS = 0
# The timing ECO after the round (flow/route_eco.tcl), from sign-off's own
# view of each mode. Repeater chains that global route's repair left with
# a detour: the cells it may remove, the detour that marks a chain (a
# ratio of the straight distance, and at least so many um), and
# the step (um) and cell of the new repeaters on the shortest way through
# the channels, which stand off the macros by the halo (um). A repeater
# may stand up to three quarters of a step from its place, and no stage
# may be longer than ROUTE_ECO_STEP_MAX. Repeaters every 170 um took up to
# 125 ps a stage.
export ROUTE_ECO_REMOVABLE = wire* */wire* rebuffer* */rebuffer*
export ROUTE_ECO_DETOUR = 1.3
export ROUTE_ECO_DETOUR_MIN = 20
export ROUTE_ECO_STEP = 120
export ROUTE_ECO_STEP_MAX = 175
export ROUTE_ECO_REPEATER = BUFx12f_ASAP7_75t_R
export ROUTE_ECO_MACRO_HALO = 0
# A second pass repairs what the first leaves, and sizes gates on the paths
# still short of setup: up to so many endpoints, moves an endpoint and
# slowest gates tried a move. A third pass takes the hold pins and slew
# pins that the second pass's buffers and routes leave.
export ROUTE_ECO_PASSES = 3
export ROUTE_ECO_SIZE_PASS = 2
export ROUTE_ECO_SIZE_ENDPOINTS = 100
# The extra setup margin (ps) of a path to or from a slice pin: the
# slices' views leave out the 5% derates inside the slice, which flat
# timing of eco4 found 23.4 ps short on u_slice3/link_data[198] at SS
export ROUTE_ECO_SLICE_MARGIN = 30
export ROUTE_ECO_SIZE_MOVES = 6
export ROUTE_ECO_SIZE_STAGES = 6
# Hold in every mode at the fast corner: the margin (ps), the delay of one
# buffer at the fast corner and its cost at the slow corner, from the
# repair round's hold buffers of build ndr (11 to 16 ps at FF, about 20 ps
# at SS), and the setup slack (ps) that must stay at the slow corner
export ROUTE_ECO_HOLD_MODES = func func_off shift
export ROUTE_ECO_HOLD_MARGIN = 5
export ROUTE_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ROUTE_ECO_HOLD_STEP = 10
export ROUTE_ECO_SETUP_COST = 25
export ROUTE_ECO_SETUP_MARGIN = 10
# Clock pins over this slew (ps) at the slow corner get a leaf buffer of
# their own: sign-off's bound is 60 ps at TT, and the two pins over it on
# build ndr read 114.2 ps at TT and 122.6 ps at SS
export ROUTE_ECO_CLOCK_SLEW = 64
# The passes listed in ROUTE_ECO_LEAF_PASS line up the core clock's leaves
# on the extracted layout before their analysis (flow/leaf_balance.tcl):
# each leaf, the register and SRAM clock pins on one net, takes or gives up
# one buffer of the tree step's delay lines a round (CTS_BUF_LIST,
# SLICE_DELAY_STEP ps) until its mean stands within half a buffer of the
# mean over all their sinks. Late leaves give up clock_leaf_delay_*
# buffers that the tree step put ahead of them on the placement estimate,
# or clock_leaf_balance_* buffers that an earlier pass added, where the
# leaf then lands nearer the mean by that buffer's own delay. A leaf moves
# one way only in a pass, and takes no buffer that would put a sink after
# the latest sink. The slices' pins are no leaf's sinks, and only the core
# clock's leaves are lined up. The first pass lines up the leaves that the
# tree step balanced on the placement estimate; the second lines up again
# what the first pass's routing moved.
export ROUTE_ECO_LEAF_PASS = 1 2
export ROUTE_ECO_LEAF_CLOCK = core_clk
export ROUTE_ECO_LEAF_BUFFER = $(CTS_BUF_LIST)
export ROUTE_ECO_LEAF_STEP = $(SLICE_DELAY_STEP)
export ROUTE_ECO_LEAF_TARGET = mean
export ROUTE_ECO_LEAF_ROUNDS = 3
export ROUTE_ECO_LEAF_SKIP = acl_slice
export ROUTE_ECO_LEAF_REMOVE = clock_leaf_*
# Setup (ps) that a hold buffer leaves on paths from input ports beyond
# ROUTE_ECO_SETUP_MARGIN, where hold clears without it: flat timing's port
# budgets count from a reference 22 ps later than this view's, the mean
# arrival over the slices' registers too (runs/report_misses.rst)
export ROUTE_ECO_INPUT_MARGIN = 20
# The kit's slew limit (ps) on every pin from global route on, the slice's
# pins included, whose views carry none (flow/top_pre_global_route.tcl),
# is not set: with it, global route's repair_design buffered the long nets
# over the slices, and the legalization inside repair_design, which keeps
# the default displacement of 27 um, stopped on 17 of those buffers
# (DPL-0036, eighth build of the revision 2 pass). The slew at the
# slices' pins stays a sign-off item.
# export BLOCK_PIN_MAX_TRANSITION = 320
# The repairs fix slew and capacitance to 80% of the limits. In the
# revision 2 pass, global route's repair to the full limit left 294 slew
# pins over it on the routed top, about 45 of them outside the beat link
# (command data into the link register at 388 ps, the action table's
# verdict inputs at 379 ps), since the extracted wires came out up to 17%
# slower than global route's estimate (308 and 361 ps on the slice).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Legalization after the global route's repair may move a cell 120 um, so
# that a buffer that the repair put over a slice reaches a free site
export GRT_MAX_DISPLACEMENT = 120

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

# Bumps
# Each rail's bumps stand on a 50 um grid, VSS offset by half a pitch from
# the supply bumps. A supply bump over a partition carries VDD_SLICE and
# any other VDD. flow/top_bumps.tcl places the grid from the slices, and
# the power grid, the IR estimate and the sign-off feed points share it.
export BUMP_PITCH = 50
export BUMP_PAD = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Global placement runs without timing: the timing-driven mode's own
# repair adds buffers that belong to no region, and the placer diverged
# with them (GPL-0305). The units' regions set the placement's shape.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY ?= 0.42

# Scan
# The top's own flops fill scan_in[3:0] and scan_out[3:0]; the slices'
# chains pass through the top on the other 32 bits
export SCAN_CHAINS = 4
export SCAN_CHAIN_MAX = 1500
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_TARGETS = inst:u_and_
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_FIRST = *stage1*
# Tile levels of the scan enable's and scan mode's buffer trees
# (flow/scan_buffers.tcl): both are constant under case analysis, so no
# repair buffers them, and run chan's two-level enable tree left 2.1 ns of
# slew on its trunk and 0.91 ns on scan mode's unbuffered net
export SCAN_ENABLE_TILES = 8 32
export SCAN_MODE_PORT = scan_mode
export SCAN_MODE_TILES = 32
# Above those levels both trees follow the free paths from their port
# (flow/top_paths.tcl), on the clock trunk's grid
export SCAN_TREE_PATHS = 1
# Stronger leaves, upper levels and root than the slice's: on run t5's
# tree the BUFx4 leaves gave dense element-buffer flops 336 ps and the root
# gave its four 192 um buffers 564 ps (runs/top_shift_hold.rst)
export SCAN_TREE_LEAF = BUFx6f_ASAP7_75t_R
export SCAN_TREE_UPPER = BUFx16f_ASAP7_75t_R
export SCAN_TREE_ROOT = BUFx24_ASAP7_75t_R
