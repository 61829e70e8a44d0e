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

# Power by group of each level: the sign-off's peak run, an idle cluster, and
# the peak run again by the project's own method. BUILD=FOLDER reads another
# build's databases and sign-off; POWER_OUT keeps the results out of it.
POWER_OUT ?= $(BUILD)/power
POWER_ONE := openroad -exit -no_init -threads 1
POWER_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CLUSTER_LIBS = $(POWER_KIT)/fakeram_256x64.lib $(POWER_KIT)/fakeram7_128x64.lib \
	$(POWER_KIT)/fakeram_256x128.lib $(TILE)/views/dda_tile_typical.lib
POWER_TILE_SPEF ?= $(TILE)/views/dda_tile_typical.spef
POWER_CLUSTER_SPEF ?= $(CLUSTER)/views/dda_cluster_typical.spef
POWER_MACRO_MW = $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1=\2/p' signoff/dda_cluster.limits.toml)
POWER_IDLE_WINDOW ?= 2000.25 4000.25
# The sign-off's window of the peak run, from its report
POWER_PEAK_WINDOW ?= $(shell grep -o 'counted from [0-9.]* to [0-9.]*' $(SIGNOFF_CLUSTER_OUT)/report.json | cut -d' ' -f3,5)

.PHONY: power-breakdown power-idle power-peak

# Tables and breakdowns of both levels from the activity in folder $(1), adding the SRAM estimates $(2)
define power_tables
	POWER_DB=$(TILE)/6_eco.odb POWER_SPEF=$(POWER_TILE_SPEF) POWER_ACTIVITY=$(1)/tile_activity.tcl \
	  POWER_TABLE=$(1)/dda_tile.tsv $(POWER_ONE) scripts/power_instances.tcl > $(1)/dda_tile_power.log 2>&1 \
	  || { tail -3 $(1)/dda_tile_power.log; exit 1; }
	POWER_DB=$(CLUSTER)/6_final.odb POWER_SPEF=$(POWER_CLUSTER_SPEF) POWER_ACTIVITY=$(1)/cluster_activity.tcl \
	  POWER_MACRO_LIBS="$(POWER_CLUSTER_LIBS)" POWER_TABLE=$(1)/dda_cluster.tsv \
	  $(POWER_ONE) scripts/power_instances.tcl > $(1)/dda_cluster_power.log 2>&1 \
	  || { tail -3 $(1)/dda_cluster_power.log; exit 1; }
	POWER_DB=$(TILE)/6_eco.odb POWER_TABLE=$(1)/dda_tile.tsv POWER_OUT=$(1)/dda_tile_breakdown.tsv \
	  $(POWER_ONE) scripts/power_breakdown.tcl 2>&1 | tee $(1)/dda_tile_breakdown.log
	POWER_DB=$(CLUSTER)/6_final.odb POWER_TABLE=$(1)/dda_cluster.tsv POWER_TILE_TABLE=$(1)/dda_tile.tsv \
	  POWER_MACRO_MW="$(2)" POWER_OUT=$(1)/dda_cluster_breakdown.tsv \
	  $(POWER_ONE) scripts/power_breakdown.tcl 2>&1 | tee $(1)/dda_cluster_breakdown.log
endef

# Breakdown of the sign-off's own tables, at its peak run
power-breakdown:
	mkdir -p $(POWER_OUT)
	POWER_DB=$(TILE)/6_eco.odb POWER_TABLE=$(SIGNOFF_TILE_OUT)/power/instances.tsv \
	  POWER_OUT=$(POWER_OUT)/dda_tile_peak_signoff.tsv \
	  $(POWER_ONE) scripts/power_breakdown.tcl 2>&1 | tee $(POWER_OUT)/dda_tile_peak_signoff.log
	POWER_DB=$(CLUSTER)/6_final.odb POWER_TABLE=$(SIGNOFF_CLUSTER_OUT)/power/instances.tsv \
	  POWER_TILE_TABLE=$(SIGNOFF_TILE_OUT)/power/instances.tsv POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	  POWER_OUT=$(POWER_OUT)/dda_cluster_peak_signoff.tsv \
	  $(POWER_ONE) scripts/power_breakdown.tcl 2>&1 | tee $(POWER_OUT)/dda_cluster_peak_signoff.log

# Idle cluster: clocks running, resets done, no traffic (tests/power/idle_tb.sv)
power-idle:
	python3 scripts/power_activity.py --bench tests/power/idle_tb.sv --top idle_tb \
	  --from-ns $(word 1,$(POWER_IDLE_WINDOW)) --to-ns $(word 2,$(POWER_IDLE_WINDOW)) \
	  --out $(POWER_OUT)/idle $(CLUSTER)/6_final.v $(TILE)/6_eco.v
	$(call power_tables,$(POWER_OUT)/idle,)

# The bench's peak run on the final netlists, over the sign-off's window
power-peak:
	python3 scripts/power_activity.py --simulator verilator --bench tb/dda_cluster_tb.sv --top dda_cluster_tb \
	  --plusarg test=peak \
	  --from-ns $(word 1,$(POWER_PEAK_WINDOW)) --to-ns $(word 2,$(POWER_PEAK_WINDOW)) \
	  --window-figures peak_start_ns,peak_end_ns --out $(POWER_OUT)/peak $(CLUSTER)/6_final.v $(TILE)/6_eco.v
	$(call power_tables,$(POWER_OUT)/peak,$(POWER_MACRO_MW))
