# Cluster layout stages, from placement to GDS and the hand-off views, with the tiles as hardened views

CLUSTER := $(BUILD_DIR)/ge_cluster
CLUSTER_FLOW := flow/ge_cluster/setup.tcl $(FLOW_LIB) tools/pnr.mk $(PNR_STEPS)

# Tile views that the cluster reads. These are the placed views until the tile's final stage is in flow.mk, which then
# sets the same variables to the final views, their hash and their stamps before this file is read.
CLUSTER_TILE_LEF ?= $(TILE_LEF)
CLUSTER_TILE_LIBERTY_SS ?= $(TILE_SS_LIBERTY)
CLUSTER_TILE_LIBERTY_FF ?= $(TILE)/abstract/ge_tile_ff.lib
CLUSTER_TILE_LIBERTY_TT ?=
CLUSTER_TILE_GDS ?= $(TILE)/final/ge_tile.gds
CLUSTER_TILE_VIEWS_HASH ?= $(TILE_VIEWS_SS_HASH) $(TILE_VIEWS_FF_HASH)
CLUSTER_TILE_VIEWS_STAMPS ?= $(TILE_VIEWS_SS_STAMP) $(TILE_VIEWS_FF_STAMP)
cluster_views_env = export TILE_LEF=$(CLUSTER_TILE_LEF) TILE_LIBERTY_SS=$(CLUSTER_TILE_LIBERTY_SS) \
  TILE_LIBERTY_FF=$(CLUSTER_TILE_LIBERTY_FF) TILE_LIBERTY_TT=$(CLUSTER_TILE_LIBERTY_TT)

# Every stage reads the tile's views, so the chain starts from both synthesis and those views.
CLUSTER_FLOORPLAN_HASH := $(call content_hash,flow/ge_cluster/floorplan.tcl $(CLUSTER_FLOW),$(CLUSTER_SYNTH_HASH) $(CLUSTER_TILE_VIEWS_HASH) $(LAYOUT_SETTINGS))
CLUSTER_FLOORPLAN_STAMP := $(CLUSTER)/floorplan/done.floorplan.$(CLUSTER_FLOORPLAN_HASH)
CLUSTER_GRID_HASH := $(call content_hash,flow/ge_cluster/grid.tcl,$(CLUSTER_FLOORPLAN_HASH))
CLUSTER_GRID_STAMP := $(CLUSTER)/floorplan/done.grid.$(CLUSTER_GRID_HASH)
CLUSTER_SCAN_HASH := $(call content_hash,flow/ge_cluster/scan.tcl,$(CLUSTER_GRID_HASH))
CLUSTER_SCAN_STAMP := $(CLUSTER)/place/done.scan.$(CLUSTER_SCAN_HASH)
CLUSTER_PLACE_HASH := $(call content_hash,flow/ge_cluster/place.tcl,$(CLUSTER_SCAN_HASH))
CLUSTER_PLACE_STAMP := $(CLUSTER)/place/done.place.$(CLUSTER_PLACE_HASH)
CLUSTER_CTS_HASH := $(call content_hash,flow/ge_cluster/cts.tcl,$(CLUSTER_PLACE_HASH))
CLUSTER_CTS_STAMP := $(CLUSTER)/cts/done.cts.$(CLUSTER_CTS_HASH)
CLUSTER_ROUTE_HASH := $(call content_hash,flow/ge_cluster/route.tcl,$(CLUSTER_CTS_HASH))
CLUSTER_ROUTE_STAMP := $(CLUSTER)/route/done.route.$(CLUSTER_ROUTE_HASH)
CLUSTER_ECO_INPUTS := flow/ge_cluster/eco.tcl flow/lib/extract_rc.tcl \
  $(foreach mode,func shift capture mbist,constraints/ge_cluster/$(mode).sdc) constraints/ge_cluster/ge_cluster.sdc
CLUSTER_ECO_HASH := $(call content_hash,$(CLUSTER_ECO_INPUTS),$(CLUSTER_ROUTE_HASH))
CLUSTER_ECO_STAMP := $(CLUSTER)/eco/done.eco.$(CLUSTER_ECO_HASH)
CLUSTER_FINAL_HASH := $(call content_hash,flow/ge_cluster/final.tcl,$(CLUSTER_ECO_HASH))
CLUSTER_FINAL_STAMP := $(CLUSTER)/final/done.final.$(CLUSTER_FINAL_HASH)

$(CLUSTER_FLOORPLAN_STAMP): | $(CLUSTER_SYNTH_STAMP) $(CLUSTER_TILE_VIEWS_STAMPS)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/floorplan.tcl,$(CLUSTER)/floorplan/floorplan.log,$@)

$(CLUSTER_GRID_STAMP): | $(CLUSTER_FLOORPLAN_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/grid.tcl,$(CLUSTER)/floorplan/grid.log,$@)

$(CLUSTER_SCAN_STAMP): | $(CLUSTER_GRID_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/scan.tcl,$(CLUSTER)/place/scan.log,$@)

$(CLUSTER_PLACE_STAMP): | $(CLUSTER_SCAN_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/place.tcl,$(CLUSTER)/place/place.log,$@)

# clock trees, then routing, each with its timing at both corners and the hold buffers' share of the cell area
$(CLUSTER_CTS_STAMP): | $(CLUSTER_PLACE_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/cts.tcl,$(CLUSTER)/cts/cts.log,$@)
	cat $(CLUSTER)/cts/corners.rpt $(CLUSTER)/cts/hold_buffers.rpt

$(CLUSTER_ROUTE_STAMP): | $(CLUSTER_CTS_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/route.tcl,$(CLUSTER)/route/route.log,$@)
	grep -E 'GRT-9011|GRT-0018|router violations' $(CLUSTER)/route/route.log; cat $(CLUSTER)/route/hold_buffers.rpt

# ECO on the routed database: the last setup, hold and slew misses in every mode that sign-off times, on wires that
# OpenRCX extracts as sign-off does
$(CLUSTER_ECO_STAMP): | $(CLUSTER_ROUTE_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/eco.tcl,$(CLUSTER)/eco/eco.log,$@)
	cat $(CLUSTER)/eco/scenes.rpt $(CLUSTER)/eco/hold_buffers.rpt

$(CLUSTER_FINAL_STAMP): | $(CLUSTER_ECO_STAMP)
	$(cluster_views_env); $(call layout_stage,flow/ge_cluster/final.tcl,$(CLUSTER)/final/final.log,$@)
	cp $(CLUSTER)/place/scan_chains.tsv $(CLUSTER)/final/scan_chains.tsv
	cat $(CLUSTER)/final/corners.rpt $(CLUSTER)/final/hold_buffers.rpt

# GDS of the routed cluster with the eight tiles. The SRAMs inside the tiles are stubs without a layout.
CLUSTER_GDS := $(CLUSTER)/final/ge_cluster.gds
CLUSTER_GDS_HASH := $(call content_hash,flow/lib/merge_gds.py $(CLUSTER_TILE_GDS),$(CLUSTER_FINAL_HASH))
CLUSTER_GDS_STAMP := $(CLUSTER)/final/done.gds.$(CLUSTER_GDS_HASH)
PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEF := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# V1 to V7 carry the signal routes and V8 the supply mesh, so a merge that lost its vias fails. Both routers took the
# tile's pin shapes for metal, so they are drawn as metal in the tile's cell too, wherever its own wire ends.
$(CLUSTER_GDS_STAMP): | $(CLUSTER_FINAL_STAMP)
	rm -f $(CLUSTER)/final/done.gds.*
	python3 flow/lib/merge_gds.py --def $(CLUSTER)/final/ge_cluster.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CLUSTER_TILE_LEF) --gds $(PLATFORM_GDS) $(CLUSTER_TILE_GDS) \
	  --allow-empty 'fake*' --pins-as-metal ge_tile --require-layers 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0 \
	  --output $(CLUSTER_GDS) > $(CLUSTER)/final/gds.log 2>&1 || { tail -20 $(CLUSTER)/final/gds.log; exit 1; }
	tail -3 $(CLUSTER)/final/gds.log
	touch $@

# Cluster views for chip integration, one session a corner. The slow session also writes the LEF.
CLUSTER_VIEWS_SS_HASH := $(call content_hash,flow/ge_cluster/views.tcl,$(CLUSTER_FINAL_HASH) SS)
CLUSTER_VIEWS_SS_STAMP := $(CLUSTER)/final/done.views_ss.$(CLUSTER_VIEWS_SS_HASH)
CLUSTER_VIEWS_TT_HASH := $(call content_hash,flow/ge_cluster/views.tcl,$(CLUSTER_FINAL_HASH) TT)
CLUSTER_VIEWS_TT_STAMP := $(CLUSTER)/final/done.views_tt.$(CLUSTER_VIEWS_TT_HASH)
CLUSTER_VIEWS_FF_HASH := $(call content_hash,flow/ge_cluster/views.tcl,$(CLUSTER_FINAL_HASH) FF)
CLUSTER_VIEWS_FF_STAMP := $(CLUSTER)/final/done.views_ff.$(CLUSTER_VIEWS_FF_HASH)

$(CLUSTER_VIEWS_SS_STAMP): | $(CLUSTER_FINAL_STAMP)
	$(cluster_views_env) CORNER=SS; $(call layout_stage,flow/ge_cluster/views.tcl,$(CLUSTER)/final/views_ss.log,$@)

# The placed tile has no typical view, so this corner waits for the tile's final views.
$(CLUSTER_VIEWS_TT_STAMP): | $(CLUSTER_FINAL_STAMP)
	test -n '$(CLUSTER_TILE_LIBERTY_TT)' || { echo "no typical view of the tile"; exit 1; }
	$(cluster_views_env) CORNER=TT; $(call layout_stage,flow/ge_cluster/views.tcl,$(CLUSTER)/final/views_tt.log,$@)

$(CLUSTER_VIEWS_FF_STAMP): | $(CLUSTER_FINAL_STAMP)
	$(cluster_views_env) CORNER=FF; $(call layout_stage,flow/ge_cluster/views.tcl,$(CLUSTER)/final/views_ff.log,$@)

# Files of a stage, for the steps that read them by name
$(CLUSTER)/place/4_place.def $(CLUSTER)/place/scan_chains.tsv: | $(CLUSTER_PLACE_STAMP)
	test -f $@

$(CLUSTER)/final/ge_cluster.def $(CLUSTER)/final/scan_chains.tsv: | $(CLUSTER_FINAL_STAMP)
	test -f $@

.PHONY: cluster-place cluster-cts cluster-route cluster-eco cluster-final cluster-views cluster-pictures cluster-floorplan-check
cluster-place: $(CLUSTER_PLACE_STAMP)
cluster-cts: $(CLUSTER_CTS_STAMP)
cluster-route: $(CLUSTER_ROUTE_STAMP)
cluster-eco: $(CLUSTER_ECO_STAMP)
cluster-final: $(CLUSTER_FINAL_STAMP) $(CLUSTER_GDS_STAMP) $(CLUSTER)/final/cluster.png
cluster-views: $(CLUSTER_VIEWS_SS_STAMP) $(CLUSTER_VIEWS_TT_STAMP) $(CLUSTER_VIEWS_FF_STAMP)

# The 36 chains are judged together, so the check also reads the tile's chain order.
cluster-floorplan-check: $(CLUSTER_PLACE_STAMP) $(TILE_PLACE_STAMP) $(CLUSTER_TILE_VIEWS_STAMPS)
	python3 scripts/check_floorplan.py --design ge_cluster --def $(CLUSTER)/place/4_place.def --chains $(CLUSTER)/place/scan_chains.tsv \
	  --lef $(CLUSTER_TILE_LEF) --tile-chains $(TILE)/place/scan_chains.tsv

cluster-pictures: tile-pictures $(CLUSTER_PLACE_STAMP) flow/lib/picture.tcl
	DEF=$(CLUSTER)/place/4_place.def IMAGE=$(CLUSTER)/place/cluster.png LEFS='$(CLUSTER_TILE_LEF)' QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(CLUSTER)/place/picture.log 2>&1 || (tail -20 $(CLUSTER)/place/picture.log; exit 1)

# picture of the routed cluster
$(CLUSTER)/final/cluster.png: $(CLUSTER_FINAL_STAMP) flow/lib/picture.tcl
	DEF=$(CLUSTER)/final/ge_cluster.def IMAGE=$@ LEFS='$(CLUSTER_TILE_LEF)' QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(CLUSTER)/final/picture.log 2>&1 || (tail -20 $(CLUSTER)/final/picture.log; exit 1)

# Stand-alone SDC of each level and mode, written by the timer from the final layout with every port delay tied to the
# register that it measured, and read back in a clean session of the open timer. The read-back fails on a complaint
# while reading and on any endpoint that the mode file, read by the same timer on the same netlist, constrains and the
# written file does not.
TOOL_COMMANDS += sta
HANDOFF_MODES := func shift capture mbist
handoff_sdc = $(BUILD_DIR)/$(1)/final/sdc/$(1)_$(2).sdc
HANDOFF_READBACK_LIBERTY := $(SLOW_LIBERTY) $(SLOW_MACRO_LIBERTY)

# $(call handoff_sdc_rules,DESIGN,MODE,FINAL_STAMP,ENV,EXTRA_LIBERTY)
define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2)): $(3) flow/lib/handoff_sdc.tcl constraints/$(1)/$(2).sdc constraints/$(1)/$(1).sdc
	mkdir -p $$(dir $$@)
	$(4) export CORNER=SS DESIGN=$(1) MODE=$(2) OUTPUT=$$@; \
	  { $$(PNR) flow/lib/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }; }

$(call handoff_sdc,$(1),$(2)).readback: $(call handoff_sdc,$(1),$(2)) flow/lib/sdc_readback.tcl
	export DESIGN=$(1) NETLIST=$(BUILD_DIR)/$(1)/final/$(1).v LIBERTY='$(HANDOFF_READBACK_LIBERTY) $(5)' \
	  LIBERTY_COPY_DIR=$(BUILD_DIR)/platform/readback; \
	  SDC=constraints/$(1)/$(2).sdc EXPECTED= REPORT=$$(basename $$<).mode.rpt sta -no_splash -exit flow/lib/sdc_readback.tcl \
	  > $$(basename $$<).mode.log 2>&1 || { tail -20 $$(basename $$<).mode.log; exit 1; }; \
	  SDC=$$< EXPECTED=$$(basename $$<).mode.unconstrained REPORT=$$@.rpt sta -no_splash -exit flow/lib/sdc_readback.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep -q '^lost from the mode files  0$$$$' $$@.rpt || { tail -20 $$@.log; exit 1; }
	cp $$@.rpt $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,ge_tile,$(mode),$(TILE_FINAL_STAMP),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,ge_cluster,$(mode),$(CLUSTER_FINAL_STAMP),$(cluster_views_env);,$(CLUSTER_TILE_LIBERTY_SS))))
HANDOFF_SDC := $(foreach design,ge_tile ge_cluster,$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(design),$(mode))))

.PHONY: handoff-sdc
handoff-sdc: $(addsuffix .readback,$(HANDOFF_SDC))

# Hand-off set of both levels. The tile's final files come from its own stages, named by TILE_HANDOFF_STAMPS in
# flow.mk, and a missing file stops the copy.
HANDOFF := $(BUILD_DIR)/handoff
TILE_HANDOFF_STAMPS ?=
handoff_files = $(addprefix $(BUILD_DIR)/$(1)/final/,$(1).gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v \
  $(1)_slow.spef $(1)_fast.spef scan_chains.tsv) $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))

.PHONY: handoff
handoff: $(TILE_HANDOFF_STAMPS) cluster-final cluster-views test-views handoff-sdc
	rm -rf $(HANDOFF)/ge_tile $(HANDOFF)/ge_cluster $(HANDOFF)/constraints
	mkdir -p $(HANDOFF)/ge_tile $(HANDOFF)/ge_cluster
	cp $(call handoff_files,ge_tile) $(HANDOFF)/ge_tile/
	cp $(call handoff_files,ge_cluster) $(HANDOFF)/ge_cluster/
	cp $(TILE)/grid/power_sources.toml $(HANDOFF)/ge_tile/ge_tile.via_stacks.toml
	cp $(CLUSTER)/grid/power_sources.toml $(HANDOFF)/ge_cluster/ge_cluster.bump_points.toml
	cd $(HANDOFF) && find ge_tile ge_cluster *.tsv -type f | sort | xargs sha256sum > MANIFEST.sha256
	wc -l < $(HANDOFF)/MANIFEST.sha256

# DEF of the cluster after its clock tree, for the congestion picture
$(CLUSTER)/cts/5_cts.def: $(CLUSTER_CTS_STAMP) flow/ge_cluster/cts_def.tcl
	export ODB=$(CLUSTER)/cts/5_cts.odb DEF=$@; \
	  { $(PNR) flow/ge_cluster/cts_def.tcl > $(CLUSTER)/cts/cts_def.log 2>&1 || { tail -20 $(CLUSTER)/cts/cts_def.log; exit 1; }; }

# Small pictures of the cluster for the README, committed with this rule as their generator: the routed cluster with the
# tiles' obstructions left out, so that their outlines, the spine and the pins show, and the M6 routing congestion of a
# global route of the clock tree stage, which is where the cluster's routing is tightest. OpenROAD's own global route
# draws the map, since the layout's is not stored in the DEF.
.PHONY: doc-pictures-cluster
doc-pictures-cluster: $(CLUSTER_FINAL_STAMP) $(CLUSTER)/cts/5_cts.def flow/lib/picture.tcl
	mkdir -p doc/images
	DEF=$(CLUSTER)/final/ge_cluster.def IMAGE=doc/images/cluster_routed.png WIDTH=800 LEFS='$(CLUSTER_TILE_LEF)' \
	  HIDE=Misc/Instances/Blockages QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(CLUSTER)/final/doc_picture.log 2>&1 || (tail -20 $(CLUSTER)/final/doc_picture.log; exit 1)
	DEF=$(CLUSTER)/cts/5_cts.def IMAGE=doc/images/cluster_congestion.png WIDTH=800 LEFS='$(CLUSTER_TILE_LEF)' \
	  HEATMAP=Routing HEATMAP_LAYER=M6 ROUTING_LAYERS=M2-M7 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(CLUSTER)/cts/doc_picture.log 2>&1 \
	  || (tail -20 $(CLUSTER)/cts/doc_picture.log; exit 1)

# Track use by gcell after a global route of the clock tree stage, read by scripts/gcell_use.py
.PHONY: cluster-gcell-use
cluster-gcell-use: $(CLUSTER_CTS_STAMP) flow/ge_cluster/gcell_use.tcl
	$(cluster_views_env); $(PNR) flow/ge_cluster/gcell_use.tcl > $(CLUSTER)/cts/gcell_use.log 2>&1 \
	  || { tail -20 $(CLUSTER)/cts/gcell_use.log; exit 1; }
	python3 scripts/gcell_use.py $(CLUSTER)/cts/gcell_use.tsv
