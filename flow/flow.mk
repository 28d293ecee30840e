# Tile layout stages through placement, and the tile views for the cluster

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
export PLATFORM_DIR BUILD_DIR
TOOL_COMMANDS += openroad

FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/static_ir.tcl flow/lib/flat_timing.tcl flow/lib/handoff_sdc.tcl flow/lib/sdc_readback.tcl \
  flow/lib/extract_rc.tcl,$(wildcard flow/lib/*.tcl))
LAYOUT_SETTINGS := $(PNR_VERSION) $(PNR_THREADS) $(PLATFORM_DIR)

# Each stage leaves a stamp named by a hash of its own script and of the stage before it, which goes back to the synthesis
# hash. A stage is redone when anything up its chain changes, whatever the file dates, and only its newest stamp is kept.
# $(call layout_stage,SCRIPT,LOG,STAMP)
layout_stage = rm -f $(dir $(3))done.$(word 2,$(subst ., ,$(notdir $(3)))).* \
  && mkdir -p $(dir $(2)) $(dir $(3)) \
  && { $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; } \
  && touch $(3)

# tile
TILE := $(BUILD_DIR)/ge_tile
TILE_FLOW := flow/ge_tile/setup.tcl $(FLOW_LIB) tools/pnr.mk $(PNR_STEPS)

TILE_FLOORPLAN_HASH := $(call content_hash,flow/ge_tile/floorplan.tcl $(TILE_FLOW),$(TILE_SYNTH_HASH) $(LAYOUT_SETTINGS))
TILE_FLOORPLAN_STAMP := $(TILE)/floorplan/done.floorplan.$(TILE_FLOORPLAN_HASH)
TILE_GRID_HASH := $(call content_hash,flow/ge_tile/grid.tcl,$(TILE_FLOORPLAN_HASH))
TILE_GRID_STAMP := $(TILE)/floorplan/done.grid.$(TILE_GRID_HASH)
TILE_SCAN_HASH := $(call content_hash,flow/ge_tile/scan.tcl,$(TILE_GRID_HASH))
TILE_SCAN_STAMP := $(TILE)/place/done.scan.$(TILE_SCAN_HASH)
TILE_PLACE_HASH := $(call content_hash,flow/ge_tile/place.tcl,$(TILE_SCAN_HASH))
TILE_PLACE_STAMP := $(TILE)/place/done.place.$(TILE_PLACE_HASH)
TILE_CTS_HASH := $(call content_hash,flow/ge_tile/cts.tcl,$(TILE_PLACE_HASH))
TILE_CTS_STAMP := $(TILE)/cts/done.cts.$(TILE_CTS_HASH)
TILE_GROUTE_HASH := $(call content_hash,flow/ge_tile/groute.tcl flow/lib/congestion_map.py,$(TILE_CTS_HASH))
TILE_GROUTE_STAMP := $(TILE)/groute/done.groute.$(TILE_GROUTE_HASH)
TILE_ROUTE_HASH := $(call content_hash,flow/ge_tile/route.tcl,$(TILE_GROUTE_HASH))
TILE_ROUTE_STAMP := $(TILE)/route/done.route.$(TILE_ROUTE_HASH)
TILE_FINAL_HASH := $(call content_hash,flow/ge_tile/final.tcl flow/lib/merge_gds.py,$(TILE_ROUTE_HASH))
TILE_FINAL_STAMP := $(TILE)/final/done.final.$(TILE_FINAL_HASH)

$(TILE_FLOORPLAN_STAMP): | $(TILE_SYNTH_STAMP)
	$(call layout_stage,flow/ge_tile/floorplan.tcl,$(TILE)/floorplan/floorplan.log,$@)

$(TILE_GRID_STAMP): | $(TILE_FLOORPLAN_STAMP)
	$(call layout_stage,flow/ge_tile/grid.tcl,$(TILE)/floorplan/grid.log,$@)

$(TILE_SCAN_STAMP): | $(TILE_GRID_STAMP)
	$(call layout_stage,flow/ge_tile/scan.tcl,$(TILE)/place/scan.log,$@)

$(TILE_PLACE_STAMP): | $(TILE_SCAN_STAMP)
	$(call layout_stage,flow/ge_tile/place.tcl,$(TILE)/place/place.log,$@)

$(TILE_CTS_STAMP): | $(TILE_PLACE_STAMP)
	$(call layout_stage,flow/ge_tile/cts.tcl,$(TILE)/cts/cts.log,$@)

# Global route with a map of the overflow
$(TILE_GROUTE_STAMP): | $(TILE_CTS_STAMP)
	$(call layout_stage,flow/ge_tile/groute.tcl,$(TILE)/groute/groute.log,$@)
	python3 flow/lib/congestion_map.py --report $(TILE)/groute/congestion.rpt --def $(TILE)/place/4_place.def \
	  --image $(TILE)/groute/congestion.png > $(TILE)/groute/congestion.txt
	grep -E 'GRT-9011|GRT-9041|GRT-0018' $(TILE)/groute/groute.log; head -1 $(TILE)/groute/congestion.txt; cat $(TILE)/groute/summary.rpt

$(TILE_ROUTE_STAMP): | $(TILE_GROUTE_STAMP)
	$(call layout_stage,flow/ge_tile/route.tcl,$(TILE)/route/route.log,$@)

# Final database, DEF, netlist and parasitics, then the GDS with the cells' layouts merged in. The kit's SRAMs have no
# layout, so they stay empty cells, and V1 to V4 must hold the signal vias. The chain order is the placement's, since
# later stages reorder nothing.
$(TILE_FINAL_STAMP): | $(TILE_ROUTE_STAMP)
	rm -f $(TILE)/final/done.final.*
	$(call layout_stage,flow/ge_tile/final.tcl,$(TILE)/final/final.log,$(TILE)/final/written)
	cp $(TILE)/place/scan_chains.tsv $(TILE)/final/scan_chains.tsv
	python3 flow/lib/merge_gds.py --def $(TILE)/final/ge_tile.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(PLATFORM_GDS) --allow-empty 'fake*' --require-layers 21/0 25/0 35/0 45/0 \
	  --output $(TILE)/final/ge_tile.gds > $(TILE)/final/gds.log 2>&1 || { tail -20 $(TILE)/final/gds.log; exit 1; }
	touch $@

# Tile views for the cluster, one session a corner. The slow session also writes the LEF.
TILE_VIEWS_SS_HASH := $(call content_hash,flow/ge_tile/abstract.tcl,$(TILE_PLACE_HASH) SS)
TILE_VIEWS_SS_STAMP := $(TILE)/abstract/done.views_ss.$(TILE_VIEWS_SS_HASH)
TILE_VIEWS_FF_HASH := $(call content_hash,flow/ge_tile/abstract.tcl,$(TILE_PLACE_HASH) FF)
TILE_VIEWS_FF_STAMP := $(TILE)/abstract/done.views_ff.$(TILE_VIEWS_FF_HASH)
TILE_LEF := $(TILE)/abstract/ge_tile.lef
TILE_SS_LIBERTY := $(TILE)/abstract/ge_tile_ss.lib

$(TILE_VIEWS_SS_STAMP): | $(TILE_PLACE_STAMP)
	export CORNER=SS; $(call layout_stage,flow/ge_tile/abstract.tcl,$(TILE)/abstract/abstract_ss.log,$@)

$(TILE_VIEWS_FF_STAMP): | $(TILE_PLACE_STAMP)
	export CORNER=FF; $(call layout_stage,flow/ge_tile/abstract.tcl,$(TILE)/abstract/abstract_ff.log,$@)

# Tile hand-off views from the routed tile, one session a corner. The slow session also writes the LEF.
TILE_FINAL_VIEWS_STAMPS := $(foreach corner,SS TT FF,$(TILE)/final/done.views_$(corner).$(call content_hash,flow/ge_tile/views.tcl,$(TILE_FINAL_HASH) $(corner)))

$(TILE)/final/done.views_%: | $(TILE_FINAL_STAMP)
	export CORNER=$(firstword $(subst ., ,$*)); $(call layout_stage,flow/ge_tile/views.tcl,$(TILE)/final/views_$(firstword $(subst ., ,$*)).log,$@)

# Files of a stage, for the steps that read them by name
$(TILE)/place/4_place.def $(TILE)/place/4_place.v $(TILE)/place/scan_chains.tsv: | $(TILE_PLACE_STAMP)
	test -f $@

$(TILE_LEF) $(TILE_SS_LIBERTY): | $(TILE_VIEWS_SS_STAMP)
	test -f $@

.PHONY: tile-place tile-cts tile-groute tile-route tile-final tile-views tile-abstract tile-floorplan-check tile-pictures
tile-place: $(TILE_PLACE_STAMP)
tile-cts: $(TILE_CTS_STAMP)
tile-groute: $(TILE_GROUTE_STAMP)
tile-route: $(TILE_ROUTE_STAMP)
tile-final: $(TILE_FINAL_STAMP)
tile-views: $(TILE_FINAL_VIEWS_STAMPS)
tile-abstract: $(TILE_VIEWS_SS_STAMP) $(TILE_VIEWS_FF_STAMP)

tile-floorplan-check: $(TILE_PLACE_STAMP)
	python3 scripts/check_floorplan.py --design ge_tile --def $(TILE)/place/4_place.def --chains $(TILE)/place/scan_chains.tsv

# picture of the placed tile
tile-pictures: $(TILE_PLACE_STAMP) flow/lib/picture.tcl
	DEF=$(TILE)/place/4_place.def IMAGE=$(TILE)/place/tile.png LEFS= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(TILE)/place/picture.log 2>&1 || (tail -20 $(TILE)/place/picture.log; exit 1)

# Small pictures of the tile for the README, committed with this rule as their generator: the routed tile with its M5
# layer left out, since the straps and the M5 wires hide everything under them, and the placement density of the
# placed tile on a 4 um grid.
.PHONY: doc-pictures
doc-pictures: $(TILE_FINAL_STAMP) $(TILE_PLACE_STAMP) flow/lib/picture.tcl doc-pictures-cluster
	mkdir -p doc/images
	DEF=$(TILE)/final/ge_tile.def IMAGE=doc/images/tile_routed.png WIDTH=600 LEFS= HIDE=Layers/M5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(TILE)/final/doc_picture.log 2>&1 || (tail -20 $(TILE)/final/doc_picture.log; exit 1)
	DEF=$(TILE)/place/4_place.def IMAGE=doc/images/tile_density.png WIDTH=600 LEFS= HEATMAP=Placement HEATMAP_GRID=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(TILE)/place/doc_picture.log 2>&1 \
	  || (tail -20 $(TILE)/place/doc_picture.log; exit 1)

# Tile views that the cluster's layout reads: the final ones, or with TILE_VIEWS=place the placed ones, which have the
# same outline, pins and supply straps and let CI place the cluster without routing the tile.
TILE_VIEWS ?= final
ifeq ($(TILE_VIEWS),final)
CLUSTER_TILE_LEF := $(TILE)/final/ge_tile.lef
CLUSTER_TILE_LIBERTY_SS := $(TILE)/final/ge_tile_slow.lib
CLUSTER_TILE_LIBERTY_TT := $(TILE)/final/ge_tile_typical.lib
CLUSTER_TILE_LIBERTY_FF := $(TILE)/final/ge_tile_fast.lib
CLUSTER_TILE_GDS := $(TILE)/final/ge_tile.gds
CLUSTER_TILE_VIEWS_HASH := $(TILE_FINAL_HASH) final views
CLUSTER_TILE_VIEWS_STAMPS := $(TILE_FINAL_STAMP) $(TILE_FINAL_VIEWS_STAMPS)
TILE_HANDOFF_STAMPS := $(TILE_FINAL_STAMP) $(TILE_FINAL_VIEWS_STAMPS)
endif
