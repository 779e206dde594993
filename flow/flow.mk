# Kantele-ACL implementation targets

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 8
SLICE_VARIANT ?= base
TOP_VARIANT ?= base

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin and must never be mapped.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/slice/config.mk WORK_HOME=$(BUILD)/acl_slice FLOW_VARIANT=$(SLICE_VARIANT)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(BUILD)/kantele_acl FLOW_VARIANT=$(TOP_VARIANT) SLICE_RESULTS=$(SLICE_RESULTS)

SLICE_RESULTS = $(BUILD)/acl_slice/results/asap7/acl_slice/$(SLICE_VARIANT)
TOP_RESULTS = $(BUILD)/kantele_acl/results/asap7/kantele_acl/$(TOP_VARIANT)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-route-repair slice-final slice-abstract
.PHONY: top-shift-hold top-route-repair top-route-eco
.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: cell-count slice-cell-count top-cell-count slice-timing top-timing ir-estimate
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top

# Slice partition
slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-place:
	$(SLICE_FLOW) place

slice-cts:
	$(SLICE_FLOW) cts

# After detailed route, the repair stage repairs the routed slice on its
# extracted parasitics and routes the changed nets again, in rounds of
# sessions of their own (flow/post_route_repair.tcl). Its database,
# 5_4_route_repair.odb, then stands in for 5_route.odb, which the final
# stage reads.
ROUTE_REPAIR_SCRIPTS = $(PROJECT_ROOT)/flow/post_route_repair.tcl $(PROJECT_ROOT)/flow/route_extract.tcl $(PROJECT_ROOT)/flow/leaf_balance.tcl

slice-route:
	$(SLICE_FLOW) route
	$(MAKE) slice-route-repair

slice-route-repair: $(SLICE_RESULTS)/5_4_route_repair.odb

$(SLICE_RESULTS)/5_4_route_repair.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(ROUTE_REPAIR_SCRIPTS)
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	cp $@ $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_3_fillcell.odb:
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# Write the views one corner a session, so that each Liberty keeps its own
# corner's clock-to-output. The top is built on the routed slice's views;
# CI takes them from placement (SLICE_VIEW_SOURCE=3_place) to stay short.
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEWS = $(SLICE_RESULTS)/acl_slice.lef $(SLICE_RESULTS)/acl_slice_slow.lib $(SLICE_RESULTS)/acl_slice_fast.lib $(SLICE_RESULTS)/acl_slice_typical.lib

slice-abstract: $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb $(PROJECT_ROOT)/flow/abstract.tcl
	for corner in slow fast typical; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) \
	    VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

$(SLICE_RESULTS)/3_place.odb:
	$(SLICE_FLOW) place

$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) slice-final

# Top
# The top takes the slice's views as they stand and never rebuilds the
# slice, whose flow must not run twice at once in one folder
top-views:
	@for view in $(SLICE_VIEWS); do \
	  test -f $$view || { echo "missing slice view $$view: run make slice-abstract"; exit 1; }; \
	done

top-synth: top-views
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-synth
	$(TOP_FLOW) place

# After the tree, a session with the functional constraints lists the nets
# of near-critical setup paths (flow/func_critical.tcl), and the shift
# mode's hold repair, in a session of its own, leaves them alone and
# rewrites 4_cts.odb, which global route reads (flow/shift_hold.tcl)
top-cts: top-synth
	$(TOP_FLOW) cts
	$(MAKE) top-shift-hold

top-shift-hold: $(TOP_RESULTS)/4_2_shift_hold.done

$(TOP_RESULTS)/4_2_shift_hold.done: $(TOP_RESULTS)/4_1_cts.odb $(PROJECT_ROOT)/flow/func_critical.tcl $(PROJECT_ROOT)/flow/shift_hold.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/func_critical.tcl RUN_LOG_NAME_STEM=4_2_func_critical
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	touch $@

# The top's routed layout takes the same repair as the slice's, then a
# timing ECO from sign-off's view of each mode (flow/route_eco.tcl)
top-route: top-cts
	$(TOP_FLOW) route
	$(MAKE) top-route-repair
	$(MAKE) top-route-eco

top-route-repair: $(TOP_RESULTS)/5_4_route_repair.odb

$(TOP_RESULTS)/5_4_route_repair.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(ROUTE_REPAIR_SCRIPTS)
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	cp $@ $(TOP_RESULTS)/5_route.odb

top-route-eco: $(TOP_RESULTS)/5_5_route_eco.odb

$(TOP_RESULTS)/5_5_route_eco.odb: $(TOP_RESULTS)/5_4_route_repair.odb $(PROJECT_ROOT)/flow/route_eco.tcl $(ROUTE_REPAIR_SCRIPTS)
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_5_route_eco
	cp $@ $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_3_fillcell.odb:
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Project reports and checks
slice-cell-count:
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

top-cell-count:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

cell-count: slice-cell-count top-cell-count

# Placed setup at the slow corner in one mode of the SDC (TIMING_MODE:
# func, func_off or shift)
TIMING_MODE ?= func

slice-timing:
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_MODE) SIGNOFF_MODE=$(TIMING_MODE)

top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_MODE) SIGNOFF_MODE=$(TIMING_MODE)

# The check reads any stage from global placement on, where the chains are
# stitched (CHECK_STAGE=3_3_place_gp)
CHECK_STAGE ?= 3_place

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	CHECK_CONFIG=$(PROJECT_ROOT)/flow/slice/config.mk CHECK_ODB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk CHECK_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

ir-estimate:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/ir_estimate.tcl
