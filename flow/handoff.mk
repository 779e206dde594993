# Kantele-ACL hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SLICE = $(HANDOFF_WORK)/acl_slice/results/asap7/acl_slice/base
HANDOFF_TOP = $(HANDOFF_WORK)/kantele_acl/results/asap7/kantele_acl/base
HANDOFF_CORNERS = slow typical fast
COMMITTED_VIEWS = $(PROJECT_ROOT)/views
PYTHON_EXE ?= python3
comma := ,

# Modes and their settings as sign-off takes them from its configuration
HANDOFF_MODES = python3 $(PROJECT_ROOT)/scripts/handoff_mode.py
HANDOFF_TOP_MODES := $(shell $(HANDOFF_MODES) signoff/kantele_acl.toml)
HANDOFF_SLICE_MODES := $(shell $(HANDOFF_MODES) signoff/acl_slice.toml)

# Each level's flow, run on the hand-off's own work folder, whose results
# folder links the routed database and its parasitics. The top takes the
# slice's hand-off views.
HANDOFF_SLICE_FLOW = $(SLICE_FLOW) WORK_HOME=$(HANDOFF_WORK)/acl_slice
HANDOFF_TOP_FLOW = $(TOP_FLOW) WORK_HOME=$(HANDOFF_WORK)/kantele_acl SLICE_RESULTS=$(HANDOFF_SLICE)

# Run a step and note its time and the files it wrote (STEP, FILES, COMMAND)
timed_step = mkdir -p $(HANDOFF)/steps; start=$$(date +%s.%N); \
	$(3) || exit 1; \
	echo "$$start $$(date +%s.%N) $(2)" > $(HANDOFF)/steps/$(1)

# Put a header above a view (COMMENT START, COMMENT END, TEXT, SOURCE, TARGET)
with_header = { printf '%s\n' "$(strip $(1) $(3) $(2))"; cat $(4); } > $(5)

HANDOFF_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/acl_slice_$(corner).lib)
HANDOFF_TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/kantele_acl_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF)/sdc/kantele_acl_$(mode).sdc) \
	$(foreach mode,$(HANDOFF_SLICE_MODES),$(HANDOFF)/sdc/acl_slice_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF)/lef/acl_slice.lef $(HANDOFF)/lef/kantele_acl.lef $(HANDOFF_SLICE_LIBS) $(HANDOFF_TOP_LIBS)
HANDOFF_COPIES = $(HANDOFF)/netlist/acl_slice.v $(HANDOFF)/netlist/kantele_acl.v \
	$(HANDOFF)/spef/acl_slice.spef $(HANDOFF)/spef/kantele_acl.spef \
	$(HANDOFF)/upf/acl_slice.upf $(HANDOFF)/upf/kantele_acl.upf \
	$(HANDOFF)/bumps/kantele_acl.bumps.toml
HANDOFF_FILES = $(HANDOFF)/gds/kantele_acl.gds $(HANDOFF)/gds/acl_slice.gds $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_COPIES)

.PHONY: handoff handoff-files handoff-chains handoff-commit handoff-clean check-views check-views-bad

handoff:
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-chains
	$(MAKE) --no-print-directory handoff-commit
	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py $(HANDOFF)
	$(MAKE) --no-print-directory check-views

handoff-files: $(HANDOFF_FILES)

# Work folders
$(HANDOFF_SLICE)/6_final.odb: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF_SLICE)
	ln -sf $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(HANDOFF_SLICE)/

# The block's own copy gives each supply one pin
$(HANDOFF_TOP)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(PROJECT_ROOT)/scripts/handoff_supply.tcl
	mkdir -p $(HANDOFF_TOP)
	ln -sf $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/
	SUPPLY_SOURCE=$< SUPPLY_TARGET=$@ $(OPENROAD) $(PROJECT_ROOT)/scripts/handoff_supply.tcl

# Slice views, one corner a session, by the flow's own view script. The
# slow corner's session writes the abstract too.
$(HANDOFF)/lef/acl_slice.lef $(HANDOFF_SLICE_LIBS) &: $(HANDOFF_SLICE)/6_final.odb $(PROJECT_ROOT)/flow/abstract.tcl $(PROJECT_ROOT)/flow/abstract_pins.tcl
	mkdir -p $(HANDOFF)/lef $(HANDOFF)/lib
	@for corner in $(HANDOFF_CORNERS); do \
	  files=$(HANDOFF)/lib/acl_slice_$$corner.lib; \
	  test $$corner = slow && files="$$files $(HANDOFF)/lef/acl_slice.lef"; \
	  $(call timed_step,acl_slice_$$corner,$$files,$(HANDOFF_SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl \
	    ABSTRACT_SOURCE=6_final VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner); \
	  $(call with_header,/*,*/,acl_slice timing view at the $$corner corner$(comma) written by flow/abstract.tcl under make handoff (flow/handoff.mk) from the routed slice,$(HANDOFF_SLICE)/acl_slice_$$corner.lib,$(HANDOFF)/lib/acl_slice_$$corner.lib) || exit 1; \
	done
	$(call with_header,#,,acl_slice abstract$(comma) written by flow/abstract.tcl under make handoff (flow/handoff.mk) from the routed slice,$(HANDOFF_SLICE)/acl_slice.lef,$(HANDOFF)/lef/acl_slice.lef)

# Block abstract, open on M1 to M7 over the monitor keep-out
$(HANDOFF)/lef/kantele_acl.lef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF)/lef/acl_slice.lef $(PROJECT_ROOT)/scripts/handoff_lef.tcl
	mkdir -p $(HANDOFF)/lef
	@$(call timed_step,kantele_acl_lef,$@,$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_lef.tcl \
	  VIEW_LEF=$@ RUN_LOG_NAME_STEM=handoff_lef)

# Block timing views, one corner a session, on the slice's hand-off views
$(HANDOFF)/lib/kantele_acl_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF)/lib/acl_slice_%.lib $(PROJECT_ROOT)/scripts/handoff_liberty.tcl $(PROJECT_ROOT)/constraints/kantele_acl.sdc
	mkdir -p $(HANDOFF)/lib
	@$(call timed_step,kantele_acl_$*,$@,$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_liberty.tcl \
	  VIEW_CORNER=$* VIEW_LIB=$(HANDOFF_TOP)/kantele_acl_$*.lib RUN_LOG_NAME_STEM=handoff_liberty_$*)
	$(call with_header,/*,*/,kantele_acl timing view at the $* corner$(comma) written by scripts/handoff_liberty.tcl under make handoff (flow/handoff.mk) from the routed block,$(HANDOFF_TOP)/kantele_acl_$*.lib,$@)

# Constraints of each mode, as sign-off reads them
$(HANDOFF)/sdc/kantele_acl_%.sdc: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_SLICE_LIBS) $(PROJECT_ROOT)/scripts/handoff_sdc.tcl $(PROJECT_ROOT)/constraints/kantele_acl.sdc
	mkdir -p $(HANDOFF)/sdc
	@settings=$$($(HANDOFF_MODES) signoff/kantele_acl.toml $*) || exit 1; \
	$(call timed_step,kantele_acl_$*_sdc,$@,$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc.tcl \
	  $$settings VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_SDC=$@ RUN_LOG_NAME_STEM=handoff_sdc_$*)

$(HANDOFF)/sdc/acl_slice_%.sdc: $(HANDOFF_SLICE)/6_final.odb $(PROJECT_ROOT)/scripts/handoff_sdc.tcl $(PROJECT_ROOT)/constraints/acl_slice.sdc
	mkdir -p $(HANDOFF)/sdc
	@settings=$$($(HANDOFF_MODES) signoff/acl_slice.toml $*) || exit 1; \
	$(call timed_step,acl_slice_$*_sdc,$@,$(HANDOFF_SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc.tcl \
	  $$settings VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_SDC=$@ RUN_LOG_NAME_STEM=handoff_sdc_$*)

# Layouts: the slice's as routed, the block's with each cell once
$(HANDOFF)/gds/acl_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/gds
	@$(call timed_step,acl_slice_gds,$@,cp $< $@)

$(HANDOFF)/gds/kantele_acl.gds: $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds $(PROJECT_ROOT)/scripts/handoff_gds.py
	mkdir -p $(HANDOFF)/gds
	@$(call timed_step,kantele_acl_gds,$@,$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_gds.py --block $(TOP_RESULTS)/6_final.gds \
	  --slice $(SLICE_RESULTS)/6_final.gds --out $@ $(HANDOFF_CELL_GDS))

# Standard cell layouts that the flow merged into the block
HANDOFF_CELL_GDS = $(filter $(FLOW_HOME)/platforms/%,$(subst GDS_FILES:,,$(shell $(TOP_FLOW) print-GDS_FILES)))

# Netlists, parasitics, power intent and bumps as the flow and the
# repository hold them. The platform has one extraction rule set, so one
# SPEF of each level serves every corner.
$(HANDOFF)/netlist/acl_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(HANDOFF)/netlist
	@$(call timed_step,acl_slice_netlist,$@,cp $< $@)

$(HANDOFF)/netlist/kantele_acl.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(HANDOFF)/netlist
	@$(call timed_step,kantele_acl_netlist,$@,cp $< $@)

$(HANDOFF)/spef/acl_slice.spef: $(SLICE_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF)/spef
	@$(call timed_step,acl_slice_spef,$@,cp $< $@)

$(HANDOFF)/spef/kantele_acl.spef: $(TOP_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF)/spef
	@$(call timed_step,kantele_acl_spef,$@,cp $< $@)

$(HANDOFF)/upf/%.upf: $(PROJECT_ROOT)/upf/%.upf
	mkdir -p $(HANDOFF)/upf
	@$(call timed_step,$*_upf,$@,cp $< $@)

$(HANDOFF)/bumps/kantele_acl.bumps.toml: $(PROJECT_ROOT)/signoff/kantele_acl.bumps.toml
	mkdir -p $(HANDOFF)/bumps
	@$(call timed_step,bumps,$@,cp $< $@)

# Scan chain description, where the checkout has its script
handoff-chains:
	@if ls $(PROJECT_ROOT)/scripts/scan_chains.* >/dev/null 2>&1; then \
	  $(call timed_step,chains,$(HANDOFF)/chains,$(MAKE) --no-print-directory scan-chains && rm -rf $(HANDOFF)/chains && cp -r $(BUILD)/chains $(HANDOFF)/chains); \
	else \
	  echo "handoff: no scan chain description, since scripts/scan_chains.* is not in this checkout"; \
	fi

# Committed views
# A view that differs from the committed one replaces it and stops the
# target, as the bump table does, so that no build passes on views that a
# clean checkout does not have
handoff-commit: $(HANDOFF_VIEWS)
	@changed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  level=$$(basename $$view | sed 's/_\(slow\|typical\|fast\)\.lib$$//; s/\.lef$$//'); \
	  committed=$(COMMITTED_VIEWS)/$$level/$$(basename $$view); \
	  if ! cmp -s $$view $$committed; then \
	    mkdir -p $(COMMITTED_VIEWS)/$$level; cp $$view $$committed; \
	    echo "handoff: views/$$level/$$(basename $$view) changed: commit it and run again"; \
	    changed=1; \
	  fi; \
	done; \
	test $$changed = 0

handoff-clean:
	rm -rf $(HANDOFF)/*

# Port and supply consistency of the views
check-views:
	python3 $(PROJECT_ROOT)/scripts/check_views.py --views $(COMMITTED_VIEWS) --handoff $(HANDOFF)

# The same check on copies with one pin renamed and one direction flipped,
# each of which must fail
check-views-bad:
	python3 $(PROJECT_ROOT)/scripts/check_views.py --views $(COMMITTED_VIEWS) --handoff $(HANDOFF) --bad-input $(HANDOFF)/bad
