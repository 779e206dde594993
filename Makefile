# Kantele-ACL build and checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

include flow/flow.mk

SIGNOFF_OUT = build/signoff
CHECK_CORES ?= $(shell nproc)

.PHONY: ci bench mutants early early-slice early-top
.PHONY: scan-sim four-state pictures clean

PICTURE_STAGE ?= 3_place

# Continuous integration: the bench and its mutants on RTL, the slice through
# placement with the flow's own checks, early sign-off of both levels and the
# floorplan and scan check of the placed slice
ci: bench mutants early check-floorplan-slice

# Testbench on RTL, with the lock and design rules
bench:
	signoff run signoff/kantele_acl.toml --only lock,design,bench -j $(CHECK_CORES) --out $(SIGNOFF_OUT)/bench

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
