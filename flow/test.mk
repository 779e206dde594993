# Memory BIST and scan chain checks of the final netlists

.PHONY: bist-sim

BIST_JOBS ?= 3

# BIST through the TAP data register on the final netlists of both levels
bist-sim:
	python3 scripts/bist_sim.py --jobs $(BIST_JOBS) \
	  --netlist $(TOP_RESULTS)/6_final.v \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --build $(BUILD)/bist
