# Off-and-on simulation targets

.PHONY: off-on off-on-placed

# Final netlists that sign-off writes for both levels
off-on:
	python3 scripts/off_on_sim.py \
	  --netlist $(BUILD)/signoff/kantele_acl/layout/final.v \
	  --slice-netlist $(BUILD)/signoff/acl_slice/layout/final.v

# Netlists written from the placed databases, before the final ones exist
off-on-placed:
	python3 scripts/off_on_sim.py \
	  --odb $(TOP_RESULTS)/3_place.odb \
	  --slice-odb $(SLICE_RESULTS)/5_1_grt.odb
