# Test hand-off views: the chain order and the BIST macro map

HANDOFF_DIR := $(BUILD_DIR)/handoff

# The views are written from the final layout by default. VIEWS_STAGE=place takes the placed
# databases instead, whose files are named by stage and whose tile LEF is the abstract's.
VIEWS_STAGE ?= final
ifeq ($(VIEWS_STAGE),place)
VIEWS_TILE_DEF ?= $(TILE)/place/4_place.def
VIEWS_TILE_LEF ?= $(TILE_LEF)
VIEWS_CLUSTER_DEF ?= $(CLUSTER)/place/4_place.def
else
VIEWS_TILE_DEF ?= $(TILE)/$(VIEWS_STAGE)/ge_tile.def
VIEWS_TILE_LEF ?= $(TILE)/$(VIEWS_STAGE)/ge_tile.lef
VIEWS_CLUSTER_DEF ?= $(CLUSTER)/$(VIEWS_STAGE)/ge_cluster.def
endif
VIEWS_TILE_CHAINS ?= $(TILE)/$(VIEWS_STAGE)/scan_chains.tsv
VIEWS_CLUSTER_CHAINS ?= $(CLUSTER)/$(VIEWS_STAGE)/scan_chains.tsv

VIEWS_SRAM_LEF := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
VIEWS_BIST_RTL := $(addprefix rtl/,$(addsuffix .sv,ge_pkg ge_bist_sequencer ge_bist_engine ge_cluster ge_tile \
  ge_event_coalescer ge_vertex_update ge_bin_ram ge_record_ram))

$(HANDOFF_DIR)/ge_cluster.chain_order.tsv: scripts/write_chain_order.py $(VIEWS_CLUSTER_DEF) $(VIEWS_CLUSTER_CHAINS) \
  $(VIEWS_TILE_DEF) $(VIEWS_TILE_CHAINS) $(VIEWS_TILE_LEF)
	python3 scripts/write_chain_order.py --cluster-def $(VIEWS_CLUSTER_DEF) --cluster-chains $(VIEWS_CLUSTER_CHAINS) \
	  --tile-def $(VIEWS_TILE_DEF) --tile-chains $(VIEWS_TILE_CHAINS) --tile-lef $(VIEWS_TILE_LEF) \
	  $(addprefix --lef ,$(CELL_LEF) $(VIEWS_SRAM_LEF)) --output $@

$(HANDOFF_DIR)/ge_cluster.bist_map.tsv: scripts/write_bist_map.py scripts/write_chain_order.py $(VIEWS_BIST_RTL) \
  $(VIEWS_CLUSTER_DEF) $(VIEWS_TILE_DEF) $(VIEWS_TILE_LEF)
	python3 scripts/write_bist_map.py --rtl rtl --cluster-def $(VIEWS_CLUSTER_DEF) --tile-def $(VIEWS_TILE_DEF) \
	  --tile-lef $(VIEWS_TILE_LEF) $(addprefix --lef ,$(VIEWS_SRAM_LEF)) --output $@

.PHONY: test-views
test-views: $(HANDOFF_DIR)/ge_cluster.chain_order.tsv $(HANDOFF_DIR)/ge_cluster.bist_map.tsv

# Fails of the MBIST and scan capture simulations, placed on the die through the two views. Each planted SRAM fault
# must be found at the instance where it was planted.
.PHONY: fail-locations
fail-locations: $(HANDOFF_DIR)/ge_cluster.chain_order.tsv $(HANDOFF_DIR)/ge_cluster.bist_map.tsv
	python3 scripts/locate_fails.py --bist-map $(HANDOFF_DIR)/ge_cluster.bist_map.tsv \
	  --mbist-log $(foreach fault,$(MBIST_FAULTS),$(NETSIM_DIR)/mbist_$(fault).log) \
	  --chain-order $(HANDOFF_DIR)/ge_cluster.chain_order.tsv --capture-log $(NETSIM_DIR)/scan_capture.log \
	  --output $(NETSIM_DIR)/fail_locations.tsv
