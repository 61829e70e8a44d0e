# Cluster physical design after synthesis, by the scripts in flow/cluster

BUILD ?= build
TILE ?= $(BUILD)/dda_tile
CLUSTER ?= $(BUILD)/dda_cluster
NUM_CORES ?= 4
STAMP ?= python3 scripts/stamp.py
OPENROAD ?= openroad -exit -no_init -threads $(NUM_CORES)
# The cluster's stages run at a pinned eight threads, so that a rebuild
# repeats them exactly
CLUSTER_THREADS := 8
CLUSTER_OPENROAD := openroad -exit -no_init -threads $(CLUSTER_THREADS)

# Tile abstract and timing views from the tile flow
CLUSTER_VIEWS ?= $(TILE)/views
CLUSTER_SDC := flow/constraints/dda_cluster.sdc
CLUSTER_ENV = CLUSTER_BUILD=$(CLUSTER) CLUSTER_SDC=$(CLUSTER_SDC) \
	TILE_LEF=$(CLUSTER_VIEWS)/dda_tile.lef \
	TILE_LIB_SLOW=$(CLUSTER_VIEWS)/dda_tile_slow.lib \
	TILE_LIB_FAST=$(CLUSTER_VIEWS)/dda_tile_fast.lib
CLUSTER_INPUTS = flow/cluster/common.tcl $(CLUSTER_SDC) \
	$(CLUSTER_VIEWS)/dda_tile.lef $(CLUSTER_VIEWS)/dda_tile_slow.lib

.PHONY: cluster-floorplan cluster-place cluster-groute cluster-bumps cluster-cts cluster-grt cluster-route cluster-eco cluster-final cluster-views cluster-image

# Die, tiles, SRAMs, rows and taps
$(CLUSTER)/stamps/floorplan: $(CLUSTER)/synth.v FORCE
	@$(STAMP) $@ $(CLUSTER)/synth.v $(CLUSTER_INPUTS) flow/cluster/floorplan.tcl flow/tile/scan_swap.tcl

$(CLUSTER)/2_1_floorplan.odb: $(CLUSTER)/stamps/floorplan
	mkdir -p $(CLUSTER)/logs $(CLUSTER)/reports
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl 2>&1 | tee $(CLUSTER)/logs/2_1_floorplan.log
	test -f $@ -a $@ -nt $<

# Ports on their edges
$(CLUSTER)/stamps/pins: $(CLUSTER)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_1_floorplan.odb $(CLUSTER_INPUTS) flow/cluster/pins.tcl

$(CLUSTER)/2_2_pins.odb: $(CLUSTER)/stamps/pins
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/pins.tcl 2>&1 | tee $(CLUSTER)/logs/2_2_pins.log
	test -f $@ -a $@ -nt $<

# Power grid to the bumps
$(CLUSTER)/stamps/pdn: $(CLUSTER)/2_2_pins.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_2_pins.odb $(CLUSTER_INPUTS) flow/cluster/pdn.tcl flow/cluster/bump_sources.csv

$(CLUSTER)/2_3_pdn.odb: $(CLUSTER)/stamps/pdn
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/pdn.tcl 2>&1 | tee $(CLUSTER)/logs/2_3_pdn.log
	test -f $@ -a $@ -nt $<

cluster-floorplan: $(CLUSTER)/2_3_pdn.odb

# Bump map, committed: rewrite it after the die changes
cluster-bumps: $(CLUSTER)/2_1_floorplan.odb
	openroad -python flow/cluster/bumps.py $<

# Placement, port buffers and design repair
$(CLUSTER)/stamps/place: $(CLUSTER)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/2_3_pdn.odb $(CLUSTER_INPUTS) flow/cluster/place.tcl flow/cluster/scan_stitch.tcl flow/scan_restitch.tcl

$(CLUSTER)/3_place.odb: $(CLUSTER)/stamps/place
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/place.tcl 2>&1 | tee $(CLUSTER)/logs/3_place.log
	test -f $@ -a $@ -nt $<

cluster-place: $(CLUSTER)/3_place.odb

# Global route of the placement, with its congestion and placement
# pictures; the congestion heat map is kept only in a GUI session
$(CLUSTER)/stamps/groute: $(CLUSTER)/3_place.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/3_place.odb $(CLUSTER_INPUTS) flow/cluster/groute.tcl flow/cluster/heatmap.py

$(CLUSTER)/3_groute.odb: $(CLUSTER)/stamps/groute
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) openroad -no_init -threads $(CLUSTER_THREADS) -gui -exit \
	  flow/cluster/groute.tcl 2>&1 | tee $(CLUSTER)/logs/3_groute.log
	python3 flow/cluster/heatmap.py $(CLUSTER)/reports/3_groute_congestion.csv \
	  $(CLUSTER)/reports/3_macros.csv $(CLUSTER)/reports/3_congestion.png
	python3 flow/cluster/heatmap.py $(CLUSTER)/reports/3_density.csv \
	  $(CLUSTER)/reports/3_macros.csv $(CLUSTER)/reports/3_placement.png
	test -f $@ -a $@ -nt $<

cluster-groute: $(CLUSTER)/3_groute.odb

# Clock tree, with repair at both corners
$(CLUSTER)/stamps/cts: $(CLUSTER)/3_place.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/3_place.odb $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/cts.tcl flow/scan_restitch.tcl flow/view_tree_path.tcl

$(CLUSTER)/4_cts.odb: $(CLUSTER)/stamps/cts
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/cts.tcl 2>&1 | tee $(CLUSTER)/logs/4_cts.log
	test -f $@ -a $@ -nt $<

cluster-cts: $(CLUSTER)/4_cts.odb

# Global route and repair on its parasitics
# (first route and repair, then every net routed again in a new session)
$(CLUSTER)/stamps/grt: $(CLUSTER)/4_cts.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/4_cts.odb $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib \
	  flow/cluster/grt.tcl flow/cluster/grt_route.tcl

$(CLUSTER)/5_1_grt.odb: $(CLUSTER)/stamps/grt
	rm -f $(CLUSTER)/5_1_repair.odb
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/grt.tcl 2>&1 | tee $(CLUSTER)/logs/5_1_grt.log
	test -f $(CLUSTER)/5_1_repair.odb -a $(CLUSTER)/5_1_repair.odb -nt $<
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/grt_route.tcl 2>&1 | tee $(CLUSTER)/logs/5_1_grt_route.log
	test -f $@ -a $@ -nt $<

cluster-grt: $(CLUSTER)/5_1_grt.odb

# Detailed route
$(CLUSTER)/stamps/route: $(CLUSTER)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_1_grt.odb $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/route.tcl

$(CLUSTER)/5_route.odb: $(CLUSTER)/stamps/route
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/route.tcl 2>&1 | tee $(CLUSTER)/logs/5_route.log
	test -f $@ -a $@ -nt $<

cluster-route: $(CLUSTER)/5_route.odb

# Timing ECO on the routed database, in two passes (flow/cluster/eco.tcl)
$(CLUSTER)/stamps/eco: $(CLUSTER)/5_route.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_route.odb $(CLUSTER)/5_route.spef $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/eco.tcl flow/eco_route.tcl flow/scan_restitch.tcl

# A try that stops on DRT-1231 names the net to take up in the next
$(CLUSTER)/5_2_eco.odb: $(CLUSTER)/stamps/eco
	rm -f $(CLUSTER)/5_2_eco_extra_nets.txt
	for try in 1 2 3; do \
	  ECO_PASS=1 $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl 2>&1 | tee $(CLUSTER)/logs/5_2_eco.log && break; \
	  grep -q "DRT-1231" $(CLUSTER)/logs/5_2_eco.log || exit 1; \
	done
	test -f $@ -a $@ -nt $<

$(CLUSTER)/stamps/eco2: $(CLUSTER)/5_2_eco.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_2_eco.odb $(CLUSTER)/5_2_eco.spef $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/eco.tcl flow/eco_route.tcl flow/scan_restitch.tcl

$(CLUSTER)/5_3_eco.odb: $(CLUSTER)/stamps/eco2
	rm -f $(CLUSTER)/5_3_eco_extra_nets.txt
	for try in 1 2 3; do \
	  ECO_PASS=2 $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl 2>&1 | tee $(CLUSTER)/logs/5_3_eco.log && break; \
	  grep -q "DRT-1231" $(CLUSTER)/logs/5_3_eco.log || exit 1; \
	done
	test -f $@ -a $@ -nt $<

$(CLUSTER)/stamps/eco3: $(CLUSTER)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_3_eco.odb $(CLUSTER)/5_3_eco.spef $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/eco.tcl flow/eco_route.tcl flow/scan_restitch.tcl

$(CLUSTER)/5_4_eco.odb: $(CLUSTER)/stamps/eco3
	rm -f $(CLUSTER)/5_4_eco_extra_nets.txt
	for try in 1 2 3; do \
	  ECO_PASS=3 $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl 2>&1 | tee $(CLUSTER)/logs/5_4_eco.log && break; \
	  grep -q "DRT-1231" $(CLUSTER)/logs/5_4_eco.log || exit 1; \
	done
	test -f $@ -a $@ -nt $<

# Setup by sizing only on the routed wires of the third pass
# (flow/cluster/eco_size.tcl)
$(CLUSTER)/stamps/eco_size: $(CLUSTER)/5_4_eco.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_4_eco.odb $(CLUSTER)/5_4_eco.spef $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/eco_size.tcl flow/eco_route.tcl flow/scan_restitch.tcl

$(CLUSTER)/5_5_eco.odb: $(CLUSTER)/stamps/eco_size
	rm -f $(CLUSTER)/5_5_eco_extra_nets.txt
	for try in 1 2 3; do \
	  $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_size.tcl 2>&1 | tee $(CLUSTER)/logs/5_5_eco.log && break; \
	  grep -q "DRT-1231" $(CLUSTER)/logs/5_5_eco.log || exit 1; \
	done
	test -f $@ -a $@ -nt $<

# Last hold and slew misses on the sizing stage's routed wires
# (flow/cluster/eco_close.tcl)
$(CLUSTER)/stamps/eco_close: $(CLUSTER)/5_5_eco.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_5_eco.odb $(CLUSTER)/5_5_eco.spef $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/eco_close.tcl flow/eco_route.tcl

$(CLUSTER)/5_6_eco.odb: $(CLUSTER)/stamps/eco_close
	rm -f $(CLUSTER)/5_6_eco_extra_nets.txt
	for try in 1 2 3; do \
	  $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_close.tcl 2>&1 | tee $(CLUSTER)/logs/5_6_eco.log && break; \
	  grep -q "DRT-1231" $(CLUSTER)/logs/5_6_eco.log || exit 1; \
	done
	test -f $@ -a $@ -nt $<

cluster-eco: $(CLUSTER)/5_6_eco.odb

# Fill, final netlist and the parasitics of each corner
$(CLUSTER)/stamps/final: $(CLUSTER)/5_6_eco.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/5_6_eco.odb $(CLUSTER_INPUTS) $(CLUSTER_VIEWS)/dda_tile_fast.lib flow/cluster/final.tcl

$(CLUSTER)/6_final.odb: $(CLUSTER)/stamps/final
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/final.tcl 2>&1 | tee $(CLUSTER)/logs/6_final.log
	test -f $@ -a $@ -nt $<

# GDS: the DEF streamed with the cell, tile and SRAM layouts. The kit's
# SRAMs have no layout and stay empty cells, as its flow leaves them.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CLUSTER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(sram).lef) \
	$(CLUSTER_VIEWS)/dda_tile.lef
CLUSTER_GDS_IN = $(foreach vt,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE)/6_eco.gds

$(CLUSTER)/6_final.gds: $(CLUSTER)/6_final.odb $(TILE)/6_eco.gds
	mkdir -p $(CLUSTER)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CLUSTER)/objects/klayout.lyt --lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dda_cluster -rd in_def=$(CLUSTER)/6_final.def \
	  -rd in_files="$(CLUSTER_GDS_IN)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(CLUSTER)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CLUSTER)/logs/6_gds.log

cluster-final: $(CLUSTER)/6_final.gds

# Hand-off views: the abstract, a timing model for each mode and corner
# (one session each, the three corners of a mode side by side), each mode's
# constraints as the timer holds them, and
# the final netlist and parasitics of each corner
$(CLUSTER)/stamps/views: $(CLUSTER)/6_final.odb FORCE
	@$(STAMP) $@ $(CLUSTER)/6_final.odb $(CLUSTER_INPUTS) $(foreach corner,slow typical fast,$(CLUSTER_VIEWS)/dda_tile_$(corner).lib) \
	  flow/cluster/views.tcl flow/timing_views.tcl

$(CLUSTER)/views/dda_cluster.lef: $(CLUSTER)/stamps/views
	rm -rf $(CLUSTER)/views
	mkdir -p $(CLUSTER)/views
	for mode in func shift; do \
	  pids=""; for corner in slow typical fast; do \
	    $(CLUSTER_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner TIMING_VIEWS=1 \
	      $(CLUSTER_OPENROAD) flow/cluster/views.tcl > $(CLUSTER)/logs/views_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in slow typical fast; do cat $(CLUSTER)/logs/views_$${mode}_$$corner.log; done; \
	  test $$status -eq 0 || exit 1; \
	  $(CLUSTER_ENV) VIEW_MODE=$$mode VIEW_CORNER=slow VIEW_SDC=1 \
	    $(CLUSTER_OPENROAD) flow/cluster/views.tcl > $(CLUSTER)/logs/views_$${mode}_sdc.log 2>&1 || exit 1; \
	  cat $(CLUSTER)/logs/views_$${mode}_sdc.log; \
	done
	cp $(CLUSTER)/6_final_slow.spef $(CLUSTER)/views/dda_cluster_slow.spef
	cp $(CLUSTER)/6_final_slow.spef $(CLUSTER)/views/dda_cluster_typical.spef
	cp $(CLUSTER)/6_final_fast.spef $(CLUSTER)/views/dda_cluster_fast.spef
	cp $(CLUSTER)/6_final.v $(CLUSTER)/views/dda_cluster.v
	test -f $@ -a $@ -nt $<

cluster-views: $(CLUSTER)/views/dda_cluster.lef $(CLUSTER)/6_final.gds

# Layout picture of the routed cluster, with the tiles and SRAMs as their
# abstracts
runs/cluster_routed.png: $(CLUSTER)/6_final.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=$(CLUSTER)/6_final.def -rd out=$@ -rd width=900 \
	  -rd lefs="$(CLUSTER_LEFS)"

cluster-image: runs/cluster_routed.png
