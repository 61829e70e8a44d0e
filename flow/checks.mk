# The project's own checks, run by make signoff after the sign-off runs

SIGNOFF_TILE_OUT := $(BUILD)/signoff/dda_tile
SIGNOFF_CLUSTER_OUT := $(BUILD)/signoff/dda_cluster

.PHONY: checks scan-tile scan-cluster fourstate-tile fourstate-cluster slvt ir-instances flat-timing flat-timing-test model-test

# Scan shift through every chain of the final netlists
scan-tile: $(TILE)/6_eco.odb
	python3 scripts/scan_shift.py --top dda_tile --jobs $(NUM_CORES) --out $(BUILD)/checks/scan_tile $(TILE)/6_eco.odb

scan-cluster: $(CLUSTER)/6_final.odb $(TILE)/6_eco.odb
	python3 scripts/scan_shift.py --top dda_cluster --jobs $(NUM_CORES) --out $(BUILD)/checks/scan_cluster $(CLUSTER)/6_final.odb $(TILE)/6_eco.odb

# Four-state simulation after reset
fourstate-tile: $(TILE)/synth.v
	python3 scripts/fourstate.py --top dda_tile --out $(BUILD)/checks/fourstate_tile $(TILE)/synth.v

fourstate-cluster: $(CLUSTER)/synth.v $(TILE)/synth.v
	python3 scripts/fourstate.py --top dda_cluster --out $(BUILD)/checks/fourstate_cluster $(CLUSTER)/synth.v $(TILE)/synth.v

# SLVT share of each level's final netlist
slvt: $(TILE)/6_eco.v $(CLUSTER)/6_final.v
	python3 scripts/slvt_share.py --limit 28 $(TILE)/6_eco.v $(CLUSTER)/6_final.v

# Per-instance IR drop, after both levels' sign-off runs
ir-instances:
	python3 scripts/ir_instances.py --tile $(SIGNOFF_TILE_OUT) --cluster $(SIGNOFF_CLUSTER_OUT) --out $(BUILD)/checks/ir --maps runs

# Flat timing across the hierarchy, with the sign-off's worst tile paths compared
flat-timing:
	python3 scripts/flat_timing.py --top $(SIGNOFF_CLUSTER_OUT) --block $(SIGNOFF_TILE_OUT) --out $(BUILD)/checks/flat --compare --constraints

# Flat timing script on a small two-tile case, good and bad
flat-timing-test:
	python3 tests/flat/test_flat_timing.py --out $(BUILD)/flat_timing_test

# Reference model self-test
model-test:
	python3 model/test_dda_model.py

checks: model-test fourstate-tile fourstate-cluster scan-tile scan-cluster slvt ir-instances flat-timing
