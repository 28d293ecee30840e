# Cluster layout stages through placement, with the tiles as placed views

CLUSTER := $(BUILD_DIR)/ge_cluster
CLUSTER_FLOW := flow/ge_cluster/setup.tcl $(FLOW_LIB) tools/pnr.mk

# Every stage reads the tile's LEF and slow timing view, so the chain starts from both synthesis and those views.
CLUSTER_FLOORPLAN_HASH := $(call content_hash,flow/ge_cluster/floorplan.tcl $(CLUSTER_FLOW),$(CLUSTER_SYNTH_HASH) $(TILE_VIEWS_SS_HASH) $(LAYOUT_SETTINGS))
CLUSTER_FLOORPLAN_STAMP := $(CLUSTER)/floorplan/done.floorplan.$(CLUSTER_FLOORPLAN_HASH)
CLUSTER_GRID_HASH := $(call content_hash,flow/ge_cluster/grid.tcl,$(CLUSTER_FLOORPLAN_HASH))
CLUSTER_GRID_STAMP := $(CLUSTER)/floorplan/done.grid.$(CLUSTER_GRID_HASH)
CLUSTER_SCAN_HASH := $(call content_hash,flow/ge_cluster/scan.tcl,$(CLUSTER_GRID_HASH))
CLUSTER_SCAN_STAMP := $(CLUSTER)/place/done.scan.$(CLUSTER_SCAN_HASH)
CLUSTER_PLACE_HASH := $(call content_hash,flow/ge_cluster/place.tcl,$(CLUSTER_SCAN_HASH))
CLUSTER_PLACE_STAMP := $(CLUSTER)/place/done.place.$(CLUSTER_PLACE_HASH)

$(CLUSTER_FLOORPLAN_STAMP): | $(CLUSTER_SYNTH_STAMP) $(TILE_VIEWS_SS_STAMP)
	$(call layout_stage,flow/ge_cluster/floorplan.tcl,$(CLUSTER)/floorplan/floorplan.log,$@)

$(CLUSTER_GRID_STAMP): | $(CLUSTER_FLOORPLAN_STAMP)
	$(call layout_stage,flow/ge_cluster/grid.tcl,$(CLUSTER)/floorplan/grid.log,$@)

$(CLUSTER_SCAN_STAMP): | $(CLUSTER_GRID_STAMP)
	$(call layout_stage,flow/ge_cluster/scan.tcl,$(CLUSTER)/place/scan.log,$@)

$(CLUSTER_PLACE_STAMP): | $(CLUSTER_SCAN_STAMP)
	$(call layout_stage,flow/ge_cluster/place.tcl,$(CLUSTER)/place/place.log,$@)

$(CLUSTER)/place/4_place.def $(CLUSTER)/place/scan_chains.tsv: | $(CLUSTER_PLACE_STAMP)
	test -f $@

.PHONY: cluster-place cluster-pictures cluster-floorplan-check
cluster-place: $(CLUSTER_PLACE_STAMP)

# The 36 chains are judged together, so the check also reads the tile's chain order.
cluster-floorplan-check: $(CLUSTER_PLACE_STAMP) $(TILE_PLACE_STAMP) $(TILE_VIEWS_SS_STAMP)
	python3 scripts/check_floorplan.py --design ge_cluster --def $(CLUSTER)/place/4_place.def --chains $(CLUSTER)/place/scan_chains.tsv \
	  --lef $(TILE_LEF) --tile-chains $(TILE)/place/scan_chains.tsv

cluster-pictures: tile-pictures $(CLUSTER_PLACE_STAMP) flow/lib/picture.tcl
	DEF=$(CLUSTER)/place/4_place.def IMAGE=$(CLUSTER)/place/cluster.png LEFS='$(TILE_LEF)' QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(CLUSTER)/place/picture.log 2>&1 || (tail -20 $(CLUSTER)/place/picture.log; exit 1)
