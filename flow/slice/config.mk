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
# The core is sized for 53% utilization of cells and SRAMs after the first
# synthesis, as runs/floorplan.rst derives.
export SLICE_CORE_WIDTH ?= 112.32
export SLICE_CORE_HEIGHT ?= 69.66
export SLICE_MARGIN = 1.08
export DIE_AREA := 0 0 $(shell echo "$(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
export CORE_AREA := $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_CORE_WIDTH) + $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN)" | bc)
export TARGET_UTILIZATION = 53

# SRAM row, west to east in data-flow order, with the pin channel widths
export SRAM_ORDER = *u_field_a* *u_field_b* *u_combine* *u_combination*
export SRAM_WEST_BAND = 24
export SRAM_ORIENTATIONS = MY R0 MY R0
export SRAM_CHANNELS = 12 2 14
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl

# Routing
# M6 keeps a band of 2 um (31 tracks) free in each gap between its supply
# straps, about 400 tracks across the slice, for the top's horizontal
# wires over the slice (flow/slice_corridors.tcl). With M6 wholly the
# slice's, the top's global route found no horizontal capacity over most
# rows of the east column (run pocket); with signals on M2 to M5 only, the
# slice's own global route overflowed by 4,160 edges (run 8a).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CORRIDOR_LAYER = M6
export CORRIDOR_WIDTH = 2.0
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_post_pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62

# Timing repair
# Setup keeps 40 ps: routing took 12 ps from the slack that global route
# estimated in run 6 and about 25 ps in run 7, which missed by 10.6 ps at
# a margin of 15 (u_context/index to u_lookup/rsp_data). Hold keeps 25 ps:
# run 7 missed by 2.0 ps at scan_in[1] after a margin of 15, and flat
# timing reads hold inside a block a few ps worse than the block alone.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 25

# Scan
export SCAN_CHAINS = 4
export SCAN_CHAIN_MAX = 1500
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_TARGETS = port:scan_out
export SCAN_ENABLE_PORT = scan_en
