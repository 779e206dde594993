# Project sign-off reports

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT_ROOT)/build
SLICE_RESULTS ?= $(BUILD)/acl_slice/results/asap7/acl_slice/base
TOP_RESULTS ?= $(BUILD)/kantele_acl/results/asap7/kantele_acl/base
REPORT_DIR ?= $(BUILD)/reports
REPORT_THREADS ?= 2
REPORT_STA = sta -no_init -exit -threads $(REPORT_THREADS)
REPORT_OPENROAD = openroad -no_init -exit -threads $(REPORT_THREADS)
REPORT_STAGE ?= 6_final

.PHONY: reports report-flat-timing report-utilization report-clocks report-vt report-ir

# Every report runs however the ones before it ended
REPORTS = report-flat-timing report-utilization report-clocks report-vt report-ir

reports:
	@failed=""; \
	for report in $(REPORTS); do \
	  $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed reports:$$failed"; exit 1; fi; \
	echo "Every report passed"

# Run one report into its log, keeping its exit code (LOG, then the command)
report_run = ( $(2); echo $$? > $(1).rc ) 2>&1 | tee $(1).log; test "$$(cat $(1).rc)" = 0

# Flat timing of both levels from sign-off's layouts, every mode at both
# corners. CORNER in a SPEF path stands for the corner's SPEF name. For flow
# results instead, give FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v and
# FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef, and the same for the slice.
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func func_off shift
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/kantele_acl/layout/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/acl_slice/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/kantele_acl/parasitics/CORNER.spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/acl_slice/parasitics/CORNER.spef
# Sign-off names its parasitics by the kit's corner
FLAT_SPEF_SLOW ?= SS
FLAT_SPEF_FAST ?= FF

report-flat-timing:
	mkdir -p $(REPORT_DIR)/flat_timing
	rm -f $(REPORT_DIR)/flat_timing/*.log $(REPORT_DIR)/flat_timing/*.rc
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) spef=$(FLAT_SPEF_SLOW);; fast) spef=$(FLAT_SPEF_FAST);; *) spef=$$corner;; esac; \
	  for mode in $(FLAT_MODES); do \
	    log=$(REPORT_DIR)/flat_timing/$${mode}_$${corner}; \
	    $(call report_run,$$log,FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	      FLAT_TOP_SPEF=$$(echo '$(FLAT_TOP_SPEF)' | sed "s/CORNER/$$spef/") FLAT_SLICE_SPEF=$$(echo '$(FLAT_SLICE_SPEF)' | sed "s/CORNER/$$spef/") \
	      $(REPORT_STA) $(PROJECT_ROOT)/scripts/flat_timing.tcl) || failed=1; \
	  done; \
	done; \
	grep -h -E '^(PASS|FAIL|INCOMPLETE|flat_timing:)' $(REPORT_DIR)/flat_timing/*.log; \
	exit $$failed

# Utilization of each level's partition
UTIL_SLICE_ODB ?= $(SLICE_RESULTS)/$(REPORT_STAGE).odb
UTIL_TOP_ODB ?= $(TOP_RESULTS)/$(REPORT_STAGE).odb
UTIL_MAX_PCT ?= 70

report-utilization:
	mkdir -p $(REPORT_DIR)
	failed=0; \
	$(call report_run,$(REPORT_DIR)/utilization_slice,UTIL_ODB=$(UTIL_SLICE_ODB) UTIL_MAX_PCT=$(UTIL_MAX_PCT) $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/utilization.tcl) || failed=1; \
	$(call report_run,$(REPORT_DIR)/utilization_top,UTIL_ODB=$(UTIL_TOP_ODB) UTIL_MAX_PCT=$(UTIL_MAX_PCT) $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/utilization.tcl) || failed=1; \
	exit $$failed

# Clock insertion, skew and slew of each level after the tree, in every mode
# at both corners. The top reads the slice's views at the same corner. An
# empty SPEF estimates the wires from placement, for a stage before routing.
CLOCK_CORNERS ?= slow fast
CLOCK_SLICE_MODES ?= func shift
CLOCK_TOP_MODES ?= func func_off shift
CLOCK_SLICE_ODB ?= $(SLICE_RESULTS)/$(REPORT_STAGE).odb
CLOCK_TOP_ODB ?= $(TOP_RESULTS)/$(REPORT_STAGE).odb
CLOCK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CLOCK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

report-clocks:
	mkdir -p $(REPORT_DIR)/clocks
	rm -f $(REPORT_DIR)/clocks/*.log $(REPORT_DIR)/clocks/*.rc
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_SLICE_MODES); do \
	    $(call report_run,$(REPORT_DIR)/clocks/slice_$${mode}_$$corner,CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_ODB=$(CLOCK_SLICE_ODB) CLOCK_SPEF=$(CLOCK_SLICE_SPEF) \
	      $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/clock_report.tcl) || failed=1; \
	  done; \
	  for mode in $(CLOCK_TOP_MODES); do \
	    $(call report_run,$(REPORT_DIR)/clocks/top_$${mode}_$$corner,CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_ODB=$(CLOCK_TOP_ODB) CLOCK_SPEF=$(CLOCK_TOP_SPEF) CLOCK_LIBS=$(SLICE_RESULTS)/acl_slice_$$corner.lib \
	      $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/clock_report.tcl) || failed=1; \
	  done; \
	done; \
	grep -h -E '^(PASS|FAIL|clock_report:)' $(REPORT_DIR)/clocks/*.log; \
	exit $$failed

# Threshold flavour share of each level
VT_SLICE_INPUT ?= $(SLICE_RESULTS)/$(REPORT_STAGE).odb
VT_TOP_INPUT ?= $(TOP_RESULTS)/$(REPORT_STAGE).odb

report-vt:
	mkdir -p $(REPORT_DIR)
	failed=0; \
	$(call report_run,$(REPORT_DIR)/vt_slice,VT_INPUT=$(VT_SLICE_INPUT) VT_TOP=acl_slice $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/vt_share.tcl) || failed=1; \
	$(call report_run,$(REPORT_DIR)/vt_top,VT_INPUT=$(VT_TOP_INPUT) VT_TOP=kantele_acl VT_LEFS=$(SLICE_RESULTS)/acl_slice.lef $(REPORT_OPENROAD) $(PROJECT_ROOT)/scripts/vt_share.tcl) || failed=1; \
	exit $$failed

# Static drop of both levels at 1.25 times peak, from sign-off's reports
IR_TOP_REPORT ?= $(BUILD)/signoff/kantele_acl/report.json
IR_SLICE_REPORT ?= $(BUILD)/signoff/acl_slice/report.json

report-ir:
	mkdir -p $(REPORT_DIR)
	$(call report_run,$(REPORT_DIR)/ir_margin,python3 $(PROJECT_ROOT)/scripts/ir_margin.py --top $(IR_TOP_REPORT) --slice $(IR_SLICE_REPORT))
