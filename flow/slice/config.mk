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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62

# Timing repair
# Setup keeps 15 ps, since routing took 12 ps from the slack that global
# route estimated (u_context/index to u_lookup/rsp_data, 6.4 to -6.0 ps).
export SETUP_SLACK_MARGIN = 15

# Scan
export SCAN_CHAINS = 4
export SCAN_CHAIN_MAX = 1500
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_TARGETS = port:scan_out
export SCAN_ENABLE_PORT = scan_en
