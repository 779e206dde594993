# Hand-off power table

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT_ROOT)/build
SLICE_RESULTS ?= $(BUILD)/acl_slice/results/asap7/acl_slice/base
TOP_RESULTS ?= $(BUILD)/kantele_acl/results/asap7/kantele_acl/base

.PHONY: power-table

# Routed netlists and parasitics of both levels, and the slice's typical
# view for the top alone in func_off
POWER_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
POWER_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
POWER_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
POWER_SLICE_LIB ?= $(SLICE_RESULTS)/acl_slice_typical.lib

# Static drop from sign-off and from make report-ir, reported as not run where absent
POWER_IR_TOP ?= $(BUILD)/signoff/kantele_acl/report.json
POWER_IR_SLICE ?= $(BUILD)/signoff/acl_slice/report.json
POWER_IR_MARGIN ?= $(BUILD)/reports/ir_margin.log

POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 3
POWER_MIN_ANNOTATED ?= 95

# Levels whose rows are analysed (kantele_acl, acl_slice), and the cycles of each steady window
POWER_LEVELS ?= kantele_acl,acl_slice
POWER_WINDOW_CYCLES ?= 1000

# An activity scope other than the bench's dut, which must fail the annotation bar
POWER_SCOPE ?=

# Power of both levels at TT on the peak, typical and func_off workloads
power-table:
	mkdir -p $(POWER_DIR)
	( nice -n 5 python3 $(PROJECT_ROOT)/scripts/power_table.py \
	  --top-netlist $(POWER_TOP_NETLIST) --slice-netlist $(POWER_SLICE_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --slice-spef $(POWER_SLICE_SPEF) --slice-lib $(POWER_SLICE_LIB) \
	  --ir-top $(POWER_IR_TOP) --ir-slice $(POWER_IR_SLICE) --ir-margin $(POWER_IR_MARGIN) \
	  --out $(POWER_DIR) --threads $(POWER_THREADS) --min-annotated $(POWER_MIN_ANNOTATED) \
	  --levels $(POWER_LEVELS) --window-cycles $(POWER_WINDOW_CYCLES) \
	  $(if $(POWER_SCOPE),--scope $(POWER_SCOPE)) \
	  ; echo $$? > $(POWER_DIR)/power_table.rc ) 2>&1 | tee $(POWER_DIR)/power_table.log
	test "$$(cat $(POWER_DIR)/power_table.rc)" = 0
