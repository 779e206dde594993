# Kantele-ACL build and checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

include flow/flow.mk
-include flow/reports.mk
-include flow/offon.mk
include flow/handoff.mk
include flow/test.mk
include flow/power.mk

SIGNOFF_OUT = build/signoff
CHECK_CORES ?= $(shell nproc)

.PHONY: ci ci-bench ci-flow bench coverage mutants early early-slice early-top
.PHONY: scan-sim four-state pictures clean signoff signoff-build bump-sources

PICTURE_STAGE ?= 3_place

# Continuous integration: the bench, its coverage and its mutants on RTL,
# and beside them the slice through placement with the flow's own checks,
# early sign-off of both levels and the floorplan and scan check of the
# placed slice. The two streams run at once, because the slice of revision
# 2 (31,500 cells) takes about twice as long to place as the first one did.
# The flow stream takes four cores, since its placement keeps no more than
# three busy, and the mutants take the rest. The top's early run takes the
# slice's views from placement, so that CI stays short.
CI_FLOW_CORES ?= 4
CI_BENCH_CORES = $(shell cores=$$(( $(CHECK_CORES) - $(CI_FLOW_CORES) )); echo $$(( cores < 1 ? 1 : cores )))

ci:
	$(MAKE) -j 2 ci-bench ci-flow

ci-bench:
	$(MAKE) -j 1 CHECK_CORES=$(CI_BENCH_CORES) bench coverage mutants

ci-flow:
	$(MAKE) -j 1 SLICE_VIEW_SOURCE=3_place NUM_CORES=$(CI_FLOW_CORES) CHECK_CORES=$(CI_FLOW_CORES) early-slice slice-abstract early-top check-floorplan-slice

# Testbench on RTL, with the lock and design rules
bench:
	signoff run signoff/kantele_acl.toml --only lock,design,bench -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/bench

# Line and branch coverage of the RTL by the bench
coverage:
	signoff run signoff/kantele_acl.toml --only coverage -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/coverage

# Mutants of the RTL against the bench
mutants:
	signoff run signoff/kantele_acl.toml --only mutants -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/mutants

# Constraints and taps of each level before routing: the slice on its placed
# database, the top on its synthesized netlist
early: early-slice early-top

early-slice: $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/acl_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/acl_slice.early

early-top: top-synth
	signoff run signoff/kantele_acl.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_build=$(patsubst $(PROJECT_ROOT)/%,%,$(SLICE_RESULTS)) -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/kantele_acl.early

# Project simulations of the placed netlists
scan-sim:
	python3 scripts/scan_shift_sim.py --level acl_slice
	python3 scripts/scan_shift_sim.py --level kantele_acl

four-state:
	python3 scripts/four_state_sim.py --level acl_slice
	python3 scripts/four_state_sim.py --level kantele_acl

# Bump feed points of the routed top, for sign-off's static IR. The table is
# committed, and a rebuild that changes it stops here.
BUMPS = signoff/kantele_acl.bumps.toml

bump-sources:
	mkdir -p $(BUILD)/reports
	BUMP_ODB=$(TOP_RESULTS)/6_final.odb BUMP_PITCH=50 BUMP_PAD=16 BUMP_TOML=$(BUILD)/reports/bumps.toml $(OPENROAD) scripts/bump_sources.tcl
	cmp -s $(BUILD)/reports/bumps.toml $(BUMPS) || { cp $(BUILD)/reports/bumps.toml $(BUMPS); echo "$(BUMPS) changed: commit it and run again"; exit 1; }

# Both levels from a clean checkout: the slice to GDS and its views, then the
# top on those views to GDS. Each level's flow runs one stage at a time.
signoff-build: signoff-top-build

signoff-slice-build:
	$(MAKE) -j 1 slice-final
	$(MAKE) -j 1 slice-abstract

signoff-top-build: signoff-slice-build
	$(MAKE) -j 1 top-final

# Sign-off of both levels and the project's own checks, outside CI. The
# builds must succeed; each step after them runs however the others ended,
# keeps its exit code and log in build/signoff/steps, and the target fails
# at the end if any step failed. Steps run side by side where their inputs
# allow: the slice's hand-off views and sign-off while the top is built,
# the simulations of the final netlists once the top is built, the hand-off
# after them (its chain description reads the scan shift logs), the top's
# sign-off once the hand-off views it compares are written, and the
# off-and-on simulation and the reports, which read both sign-off layouts,
# after it.
SIGNOFF_CORES ?= 8
SLICE_SIGNOFF_CORES ?= 4
STEP_DIR = $(SIGNOFF_OUT)/steps
SIGNOFF_STEPS = slice-views slice-signoff simulations handoff top-signoff off-on reports

# Run one step (NAME, COMMAND) into its log, and keep its exit code
run_step = mkdir -p $(STEP_DIR); echo "== $(1): $(2)"; \
	{ sh -c '$(2)' 2>&1; echo $$? > $(STEP_DIR)/$(1).rc; } | tee $(STEP_DIR)/$(1).log >/dev/null; \
	echo "== $(1) ended with exit code $$(cat $(STEP_DIR)/$(1).rc)"

.PHONY: signoff-slice-build signoff-top-build signoff-bumps signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))

# The slice's views as the hand-off writes them, which its sign-off
# compares with the committed ones
step-slice-views: signoff-slice-build
	@$(call run_step,slice-views,$(MAKE) -j 1 $(HANDOFF)/lef/acl_slice.lef)

step-slice-signoff: step-slice-views
	@$(call run_step,slice-signoff,signoff run signoff/acl_slice.toml -j $(SLICE_SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/acl_slice)

# The bump table of the routed top must stand as committed
signoff-bumps: signoff-top-build
	$(MAKE) -j 1 bump-sources

step-simulations: signoff-top-build
	@$(call run_step,simulations,$(MAKE) -j 1 scan-sim && $(MAKE) -j 1 four-state && $(MAKE) -j 1 bist-sim)

step-handoff: step-simulations
	@$(call run_step,handoff,$(MAKE) -j 1 handoff)

step-top-signoff: step-slice-signoff signoff-bumps step-handoff
	@$(call run_step,top-signoff,signoff run signoff/kantele_acl.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/kantele_acl)

step-off-on: step-top-signoff
	@$(call run_step,off-on,$(MAKE) -j 1 off-on)

step-reports: step-top-signoff
	@$(call run_step,reports,$(MAKE) -j 1 reports)

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	rm -rf $(STEP_DIR)
	$(MAKE) -j 3 signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(STEP_DIR)/$$step.rc 2>/dev/null || echo missing); \
	  echo "$$step: $$code"; \
	  test "$$code" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed steps:$$failed"; exit 1; fi; \
	echo "Every sign-off step finished"

clean:
	rm -rf build/acl_slice build/kantele_acl build/signoff build/netsim

# Layout pictures for the documents, drawn at twice the size and scaled down
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/xdg openroad -no_init -exit $(PROJECT_ROOT)/scripts/layout_picture.tcl

pictures:
	mkdir -p $(BUILD)/xdg $(BUILD)/pictures
	PICTURE_ODB=$(SLICE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(BUILD)/pictures/slice.png PICTURE_WIDTH=1400 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(BUILD)/pictures/top.png PICTURE_WIDTH=1600 $(PICTURE)
	convert $(BUILD)/pictures/slice.png -resize 600x -colors 32 doc/images/acl_slice_$(PICTURE_STAGE).png
	convert $(BUILD)/pictures/top.png -resize 720x -colors 32 doc/images/kantele_acl_$(PICTURE_STAGE).png
