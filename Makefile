# Hangzhou-DDA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT
export TMPDIR ?= /tmp

# Tool runs are kept to four threads
NUM_CORES ?= 4
export NUM_CORES

BUILD := build
TILE := $(BUILD)/dda_tile
CLUSTER := $(BUILD)/dda_cluster
STAMP := python3 scripts/stamp.py
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
# Sign-off runs: cores, and flags such as --record
SIGNOFF_JOBS ?= 12
SIGNOFF_SIDE_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all ci synth floorplan place cts route final views signoff \
	tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-route tile-final tile-eco tile-views tile-signoff tile-early \
	cluster-synth cluster-floorplan cluster-place cluster-cts cluster-route cluster-final cluster-views cluster-signoff cluster-early \
	check-floorplan eco-test views-test formal image clean handoff tile-handoff cluster-handoff FORCE

all: final views

synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place
cts: tile-cts cluster-cts
route: tile-route cluster-route
final: tile-eco cluster-final
views: handoff
# The cluster's power, IR and levels checks read the tile's report, so the
# tile's sign-off ends before the cluster's starts. It runs beside the
# cluster's layout, which reads only the tile's views, at SIGNOFF_SIDE_JOBS
# cores, so that it and the layout's NUM_CORES threads fit the machine.
signoff:
	$(MAKE) tile-views
	$(MAKE) -j2 tile-signoff cluster-final SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS)
	$(MAKE) cluster-signoff
	$(MAKE) -k -j2 checks

# Tile sources from its design file
TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dda_tile.json"))["files"]))')
TILE_STAGE_INPUTS := flow/tile/setup.tcl flow/constraints/dda_tile.sdc

# Tile synthesis, ORFS
TILE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(TILE)/synth \
	RESULTS_DIR=$(PROJECT_ROOT)/$(TILE)/synth/results LOG_DIR=$(PROJECT_ROOT)/$(TILE)/synth/logs \
	REPORTS_DIR=$(PROJECT_ROOT)/$(TILE)/synth/reports OBJECTS_DIR=$(PROJECT_ROOT)/$(TILE)/synth/objects \
	NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"

$(TILE)/stamps/synth: FORCE
	@$(STAMP) $@ designs/dda_tile.json $(TILE_RTL) flow/tile/config.mk -- "$(DONT_USE)"

$(TILE)/synth.v: $(TILE)/stamps/synth
	rm -rf $(TILE)/synth
	$(TILE_ORFS) $(PROJECT_ROOT)/$(TILE)/synth/results/1_2_yosys.v
	cp $(TILE)/synth/results/1_2_yosys.v $@
	python3 scripts/count_cells.py $(TILE)/synth/reports/synth_stat.txt dda_tile | tee $(TILE)/synth_cells.txt

tile-synth: $(TILE)/synth.v

# Tile floorplan: scan swap, outline, taps, grid and pins
$(TILE)/stamps/floorplan: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $(TILE)/synth.v $(TILE_STAGE_INPUTS) flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/pdn.tcl flow/tile/pins.tcl

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	mkdir -p $(TILE)/logs $(TILE)/reports
	TILE_BUILD=$(TILE) TILE_NETLIST=$(TILE)/synth.v $(OPENROAD) flow/tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log
	test -f $@ -a $@ -nt $<

tile-floorplan: $(TILE)/2_floorplan.odb

# Tile global placement and scan stitching
$(TILE)/stamps/global_place: $(TILE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/2_floorplan.odb $(TILE_STAGE_INPUTS) flow/tile/global_place.tcl flow/tile/pins.tcl flow/tile/scan_stitch.tcl

$(TILE)/3_1_global_place.odb: $(TILE)/stamps/global_place
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/global_place.tcl 2>&1 | tee $(TILE)/logs/3_1_global_place.log
	test -f $@ -a $@ -nt $<

tile-global-place: $(TILE)/3_1_global_place.odb

# Tile repair and legal placement
$(TILE)/stamps/place: $(TILE)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(TILE)/3_1_global_place.odb $(TILE_STAGE_INPUTS) flow/tile/place.tcl

$(TILE)/3_place.odb: $(TILE)/stamps/place
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log
	test -f $@ -a $@ -nt $<

tile-place: $(TILE)/3_place.odb

# Tile clock tree
$(TILE)/stamps/cts: $(TILE)/3_place.odb FORCE
	@$(STAMP) $@ $(TILE)/3_place.odb $(TILE_STAGE_INPUTS) flow/tile/cts.tcl flow/scan_restitch.tcl

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/cts.tcl 2>&1 | tee $(TILE)/logs/4_cts.log
	test -f $@ -a $@ -nt $<

tile-cts: $(TILE)/4_cts.odb

# Tile routing
$(TILE)/stamps/route: $(TILE)/4_cts.odb FORCE
	@$(STAMP) $@ $(TILE)/4_cts.odb $(TILE_STAGE_INPUTS) flow/tile/route.tcl flow/scan_restitch.tcl

$(TILE)/5_route.odb: $(TILE)/stamps/route
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/route.tcl 2>&1 | tee $(TILE)/logs/5_route.log
	test -f $@ -a $@ -nt $<

tile-route: $(TILE)/5_route.odb

# Tile fill and GDS
$(TILE)/stamps/final: $(TILE)/5_route.odb FORCE
	@$(STAMP) $@ $(TILE)/5_route.odb $(TILE_STAGE_INPUTS) flow/tile/final.tcl

$(TILE)/6_final.odb: $(TILE)/stamps/final
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/final.tcl 2>&1 | tee $(TILE)/logs/6_final.log
	test -f $@ -a $@ -nt $<

tile-final: $(TILE)/6_final.odb

# Tile ECO on the routed database: constant drivers sized for slew, and
# threshold swaps on setup paths under 15 ps and hold paths under 5 ps
$(TILE)/stamps/eco: $(TILE)/6_final.odb FORCE
	@$(STAMP) $@ $(TILE)/6_final.odb $(TILE)/5_route.spef $(TILE_STAGE_INPUTS) flow/tile/eco.tcl

$(TILE)/6_eco.odb: $(TILE)/stamps/eco
	TILE_BUILD=$(TILE) $(OPENROAD) flow/tile/eco.tcl 2>&1 | tee $(TILE)/logs/6_eco.log
	test -f $@ -a $@ -nt $<

tile-eco: $(TILE)/6_eco.odb

# Tile abstract and timing views, one session a corner, from the tile's ECO
# CI writes them from the placed tile instead, for the cluster's early
# checks, whose figures are then estimates.
TILE_VIEW_SOURCE ?= $(TILE)/6_eco.odb
$(TILE)/stamps/views: $(TILE_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $(TILE_VIEW_SOURCE) $(TILE_STAGE_INPUTS) flow/tile/views.tcl flow/timing_views.tcl

# The three corners run side by side; each log is shown once all have ended.
$(TILE)/views/dda_tile.lef: $(TILE)/stamps/views
	mkdir -p $(TILE)/views $(TILE)/logs
	rm -f $(TILE)/views/dda_tile.lef
	pids=""; for corner in slow typical fast; do \
	  TILE_BUILD=$(TILE) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=$$corner TIMING_VIEWS=1 \
	    $(OPENROAD) flow/tile/views.tcl > $(TILE)/logs/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do cat $(TILE)/logs/views_$$corner.log; done; exit $$status
	test -f $@ -a $@ -nt $<

tile-views: $(TILE)/views/dda_tile.lef

# Tile sign-off
tile-signoff: tile-eco
	$(SIGNOFF) signoff/dda_tile.toml

tile-early: $(TILE)/3_1_global_place.odb
	$(SIGNOFF) signoff/dda_tile.toml --early $(TILE)/3_1_global_place.odb --out $(BUILD)/ci/tile_early

# Floorplan and scan targets of the placed tile
check-floorplan: $(TILE)/3_1_global_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(TILE)/3_1_global_place.odb

# Cluster synthesis, ORFS, with the tile as a hardened block
CLUSTER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLUSTER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/cluster/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(CLUSTER)/synth \
	RESULTS_DIR=$(PROJECT_ROOT)/$(CLUSTER)/synth/results LOG_DIR=$(PROJECT_ROOT)/$(CLUSTER)/synth/logs \
	REPORTS_DIR=$(PROJECT_ROOT)/$(CLUSTER)/synth/reports OBJECTS_DIR=$(PROJECT_ROOT)/$(CLUSTER)/synth/objects \
	NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"

$(CLUSTER)/stamps/synth: $(TILE)/views/dda_tile.lef FORCE
	@$(STAMP) $@ design.json $(CLUSTER_RTL) flow/cluster/config.mk $(TILE)/views/dda_tile.lef $(TILE)/views/dda_tile_slow.lib -- "$(DONT_USE)"

$(CLUSTER)/synth.v: $(CLUSTER)/stamps/synth
	rm -rf $(CLUSTER)/synth
	$(CLUSTER_ORFS) $(PROJECT_ROOT)/$(CLUSTER)/synth/results/1_2_yosys.v
	cp $(CLUSTER)/synth/results/1_2_yosys.v $@

cluster-synth: $(CLUSTER)/synth.v

# Cluster physical design, synthesis to hand-off views
include flow/cluster.mk

# The project's own checks after the sign-off runs
include flow/checks.mk

cluster-signoff: cluster-final
	$(SIGNOFF) signoff/dda_cluster.toml

cluster-early: $(CLUSTER)/synth.v
	$(SIGNOFF) signoff/dda_cluster.toml --early $(CLUSTER)/synth.v --out $(BUILD)/ci/cluster_early

# Proof that the tile's surviving mutant is equivalent under the return rule
formal:
	python3 tests/formal/voxel_return.py --out $(BUILD)/formal

# Self-test of the routing ECO helpers
eco-test:
	tclsh tests/eco/test_eco_route.tcl

# Self-test of the timing views' early and late clock-to-output arcs
views-test:
	tclsh tests/views/test_timing_views.tcl

# Hand-off views of both levels from the final databases, one folder a
# level: GDS, abstract, timing models by corner (the tile's carry the scan
# arcs; the cluster's come by mode; both carry a late and an early
# clock-to-output arc for each output), netlist, parasitics by corner and the
# constraints of each mode. Nothing of these is committed.
HANDOFF := $(BUILD)/handoff
handoff: tile-handoff cluster-handoff

tile-handoff: $(TILE)/views/dda_tile.lef $(TILE)/6_eco.odb
	rm -rf $(HANDOFF)/dda_tile
	mkdir -p $(HANDOFF)/dda_tile
	for mode in func shift; do \
	  TILE_BUILD=$(TILE) VIEW_SOURCE=$(TILE)/6_eco.odb VIEW_MODE=$$mode VIEW_OUT=$(HANDOFF)/dda_tile \
	    $(OPENROAD) flow/tile/handoff_sdc.tcl 2>&1 | tee $(TILE)/logs/handoff_sdc_$$mode.log || exit 1; \
	done
	cp $(TILE)/6_eco.gds $(HANDOFF)/dda_tile/dda_tile.gds
	cp $(TILE)/6_eco.v $(HANDOFF)/dda_tile/dda_tile.v
	cp $(TILE)/views/dda_tile.lef $(HANDOFF)/dda_tile/
	for corner in slow typical fast; do \
	  cp $(TILE)/views/dda_tile_$$corner.lib $(HANDOFF)/dda_tile/ || exit 1; \
	  cp $(TILE)/views/dda_tile_$$corner.spef $(HANDOFF)/dda_tile/ || exit 1; \
	done

cluster-handoff: cluster-views
	rm -rf $(HANDOFF)/dda_cluster
	mkdir -p $(HANDOFF)/dda_cluster
	cp $(CLUSTER)/views/* $(HANDOFF)/dda_cluster/
	cp $(CLUSTER)/6_final.gds $(HANDOFF)/dda_cluster/dda_cluster.gds

# What CI runs
ci: eco-test views-test flat-timing-test
	$(SIGNOFF) signoff/dda_tile.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/tile
	$(SIGNOFF) signoff/dda_cluster.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/cluster
	$(MAKE) tile-global-place
	$(MAKE) tile-early
	$(MAKE) check-floorplan
	$(MAKE) cluster-early TILE_VIEW_SOURCE=$(TILE)/3_1_global_place.odb

clean:
	rm -rf $(TILE) $(CLUSTER) $(BUILD)/ci

FORCE:

# Layout picture of the placed tile
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
runs/dda_tile_placed.png: $(TILE)/3_place.odb flow/tile/image.tcl scripts/layout_image.py
	IMAGE_SOURCE=$(TILE)/3_place.odb IMAGE_DEF=$(TILE)/3_place.def $(OPENROAD) flow/tile/image.tcl
	klayout -zz -r scripts/layout_image.py -rd def_file=$(TILE)/3_place.def -rd out=$@ -rd width=800 \
	  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)"

# Layout picture of the tile after its ECO
# The signal routing covers the whole tile, so only the cells, the power
# straps (M6, M7) and the signal pins are drawn. Filler and decap cells
# are hidden, so free rows show white.
runs/dda_tile_routed.png: $(TILE)/6_eco.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=$(TILE)/6_eco.def -rd out=$@ -rd width=800 \
	  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  -rd layers="OUTLINE #..1 #ffffff #404040, OUTLINE #1.. #c4d2e4 #8a9cb8, M6.SPECIAL #1a7a3a 2, M7.SPECIAL #f4c4c4 #c03030, M5.PIN #000000 3" \
	  -rd hide_cells="FILLER* DECAP*"

image: runs/dda_tile_placed.png runs/dda_tile_routed.png

# Bench cases from the reference model
cases:
	python3 model/dda_cases.py --out tests/cases
