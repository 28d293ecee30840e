# Layout stages through placement, for the tile and the cluster

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
export PLATFORM_DIR BUILD_DIR

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# tile
TILE := $(BUILD_DIR)/ge_tile

$(TILE)/floorplan/1_floorplan.odb: $(TILE)/synth/ge_tile.v $(TILE)/synth/ge_tile.sdc flow/ge_tile/setup.tcl flow/ge_tile/floorplan.tcl $(FLOW_LIB)
	mkdir -p $(@D)
	$(PNR) flow/ge_tile/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(TILE)/floorplan/2_grid.odb: $(TILE)/floorplan/1_floorplan.odb flow/ge_tile/grid.tcl
	$(PNR) flow/ge_tile/grid.tcl > $(@D)/grid.log 2>&1 || (tail -20 $(@D)/grid.log; exit 1)

$(TILE)/place/3_scan.odb: $(TILE)/floorplan/2_grid.odb flow/ge_tile/scan.tcl
	mkdir -p $(@D)
	$(PNR) flow/ge_tile/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

$(TILE)/place/4_place.def: $(TILE)/place/3_scan.odb flow/ge_tile/place.tcl
	$(PNR) flow/ge_tile/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

# Tile views for the cluster, one session a corner. The slow session also writes the LEF.
$(TILE)/abstract/ge_tile.lef $(TILE)/abstract/ge_tile_ss.lib &: $(TILE)/place/4_place.def flow/ge_tile/abstract.tcl
	mkdir -p $(@D)
	export CORNER=SS; $(PNR) flow/ge_tile/abstract.tcl > $(@D)/abstract_ss.log 2>&1 || (tail -20 $(@D)/abstract_ss.log; exit 1)

$(TILE)/abstract/ge_tile_ff.lib: $(TILE)/place/4_place.def flow/ge_tile/abstract.tcl
	mkdir -p $(@D)
	export CORNER=FF; $(PNR) flow/ge_tile/abstract.tcl > $(@D)/abstract_ff.log 2>&1 || (tail -20 $(@D)/abstract_ff.log; exit 1)

TILE_ABSTRACT := $(TILE)/abstract/ge_tile.lef $(TILE)/abstract/ge_tile_ss.lib $(TILE)/abstract/ge_tile_ff.lib

.PHONY: tile-place tile-abstract tile-floorplan-check
tile-place: $(TILE)/place/4_place.def
tile-abstract: $(TILE_ABSTRACT)

tile-floorplan-check: $(TILE)/place/4_place.def
	python3 scripts/check_floorplan.py --design ge_tile --def $< --chains $(TILE)/place/scan_chains.tsv

# cluster, with the tiles as placed abstracts
CLUSTER := $(BUILD_DIR)/ge_cluster
CLUSTER_FLOW := flow/ge_cluster/setup.tcl $(FLOW_LIB)

$(CLUSTER)/floorplan/1_floorplan.odb: $(CLUSTER)/synth/ge_cluster.v $(CLUSTER)/synth/ge_cluster.sdc $(TILE_ABSTRACT) flow/ge_cluster/floorplan.tcl $(CLUSTER_FLOW)
	mkdir -p $(@D)
	$(PNR) flow/ge_cluster/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(CLUSTER)/floorplan/2_grid.odb $(CLUSTER)/grid/power_sources.toml &: $(CLUSTER)/floorplan/1_floorplan.odb flow/ge_cluster/grid.tcl
	$(PNR) flow/ge_cluster/grid.tcl > $(CLUSTER)/floorplan/grid.log 2>&1 || (tail -20 $(CLUSTER)/floorplan/grid.log; exit 1)

$(CLUSTER)/place/3_scan.odb: $(CLUSTER)/floorplan/2_grid.odb flow/ge_cluster/scan.tcl
	mkdir -p $(@D)
	$(PNR) flow/ge_cluster/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

$(CLUSTER)/place/4_place.def: $(CLUSTER)/place/3_scan.odb flow/ge_cluster/place.tcl
	$(PNR) flow/ge_cluster/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

# pictures of the placed tile and cluster
$(TILE)/place/tile.png: $(TILE)/place/4_place.def flow/lib/picture.tcl
	DEF=$< IMAGE=$@ LEFS= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(CLUSTER)/place/cluster.png: $(CLUSTER)/place/4_place.def $(TILE_ABSTRACT) flow/lib/picture.tcl
	DEF=$< IMAGE=$@ LEFS='$(TILE)/abstract/ge_tile.lef' QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

.PHONY: cluster-place cluster-pictures cluster-floorplan-check
cluster-place: $(CLUSTER)/place/4_place.def
cluster-pictures: $(TILE)/place/tile.png $(CLUSTER)/place/cluster.png

cluster-floorplan-check: $(CLUSTER)/place/4_place.def $(TILE)/abstract/ge_tile.lef
	python3 scripts/check_floorplan.py --design ge_cluster --def $< --chains $(CLUSTER)/place/scan_chains.tsv --lef $(TILE)/abstract/ge_tile.lef
