# Cluster physical design after synthesis, by the scripts in flow/cluster

BUILD ?= build
TILE ?= $(BUILD)/dda_tile
CLUSTER ?= $(BUILD)/dda_cluster
NUM_CORES ?= 4
STAMP ?= python3 scripts/stamp.py
OPENROAD ?= openroad -exit -no_init -threads $(NUM_CORES)

# Tile abstract and timing views from the tile flow
CLUSTER_VIEWS ?= $(TILE)/views
CLUSTER_SDC := flow/constraints/dda_cluster.sdc
CLUSTER_ENV = CLUSTER_BUILD=$(CLUSTER) CLUSTER_SDC=$(CLUSTER_SDC) \
	TILE_LEF=$(CLUSTER_VIEWS)/dda_tile.lef \
	TILE_LIB_SLOW=$(CLUSTER_VIEWS)/dda_tile_slow.lib \
	TILE_LIB_FAST=$(CLUSTER_VIEWS)/dda_tile_fast.lib
CLUSTER_INPUTS = flow/cluster/common.tcl $(CLUSTER_SDC) \
	$(CLUSTER_VIEWS)/dda_tile.lef $(CLUSTER_VIEWS)/dda_tile_slow.lib

.PHONY: cluster-floorplan cluster-place cluster-groute cluster-bumps

# Die, tiles, SRAMs, rows and taps
$(CLUSTER)/stamps/floorplan: $(CLUSTER)/synth.v FORCE
	@$(STAMP) $@ $(CLUSTER)/synth.v $(CLUSTER_INPUTS) flow/cluster/floorplan.tcl

$(CLUSTER)/2_1_floorplan.odb: $(CLUSTER)/stamps/floorplan
	mkdir -p $(CLUSTER)/logs $(CLUSTER)/reports
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster/floorplan.tcl 2>&1 | tee $(CLUSTER)/logs/2_1_floorplan.log
	test -f $@ -a $@ -nt $<

# Ports on their edges
$(CLUSTER)/stamps/pins: $(CLUSTER)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_1_floorplan.odb $(CLUSTER_INPUTS) flow/cluster/pins.tcl

$(CLUSTER)/2_2_pins.odb: $(CLUSTER)/stamps/pins
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster/pins.tcl 2>&1 | tee $(CLUSTER)/logs/2_2_pins.log
	test -f $@ -a $@ -nt $<

# Power grid to the bumps
$(CLUSTER)/stamps/pdn: $(CLUSTER)/2_2_pins.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_2_pins.odb $(CLUSTER_INPUTS) flow/cluster/pdn.tcl flow/cluster/bump_sources.csv

$(CLUSTER)/2_3_pdn.odb: $(CLUSTER)/stamps/pdn
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster/pdn.tcl 2>&1 | tee $(CLUSTER)/logs/2_3_pdn.log
	test -f $@ -a $@ -nt $<

cluster-floorplan: $(CLUSTER)/2_3_pdn.odb

# Bump map, committed: rewrite it after the die changes
cluster-bumps: $(CLUSTER)/2_1_floorplan.odb
	openroad -python flow/cluster/bumps.py $<

# Placement, port buffers and design repair
$(CLUSTER)/stamps/place: $(CLUSTER)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_3_pdn.odb $(CLUSTER_INPUTS) flow/cluster/place.tcl

$(CLUSTER)/3_place.odb: $(CLUSTER)/stamps/place
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster/place.tcl 2>&1 | tee $(CLUSTER)/logs/3_place.log
	test -f $@ -a $@ -nt $<

cluster-place: $(CLUSTER)/3_place.odb

# Global route of the placement, with its congestion and placement
# pictures; the congestion heat map is kept only in a GUI session
$(CLUSTER)/stamps/groute: $(CLUSTER)/3_place.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/3_place.odb $(CLUSTER_INPUTS) flow/cluster/groute.tcl flow/cluster/heatmap.py

$(CLUSTER)/3_groute.odb: $(CLUSTER)/stamps/groute
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) openroad -no_init -threads $(NUM_CORES) -gui -exit \
	  flow/cluster/groute.tcl 2>&1 | tee $(CLUSTER)/logs/3_groute.log
	python3 flow/cluster/heatmap.py $(CLUSTER)/reports/3_groute_congestion.csv \
	  $(CLUSTER)/reports/3_macros.csv $(CLUSTER)/reports/3_congestion.png
	python3 flow/cluster/heatmap.py $(CLUSTER)/reports/3_density.csv \
	  $(CLUSTER)/reports/3_macros.csv $(CLUSTER)/reports/3_placement.png
	test -f $@ -a $@ -nt $<

cluster-groute: $(CLUSTER)/3_groute.odb
