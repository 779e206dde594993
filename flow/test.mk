# Memory BIST and scan chain checks of the final netlists

.PHONY: bist-sim scan-chains

BIST_JOBS ?= 3

# BIST through the TAP data register on the final netlists of both levels
bist-sim:
	python3 scripts/bist_sim.py --jobs $(BIST_JOBS) \
	  --netlist $(TOP_RESULTS)/6_final.v \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --build $(BUILD)/bist

# Chain description for the tester, checked against the scan shift
# simulation's logs, so make scan-sim must have run on the same databases
scan-chains:
	python3 scripts/scan_chains.py \
	  --netlist $(TOP_RESULTS)/6_final.v \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --top-log $(BUILD)/netsim/scan_shift_sim_top.log \
	  --slice-log $(BUILD)/netsim/scan_shift_sim_slice.log \
	  --out $(BUILD)/chains
