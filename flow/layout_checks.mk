# Layout targets that the sign-off command does not measure, on both levels at once

LAYOUT_CHECKS_THREADS := 2

.PHONY: layout-checks layout-checks-placed
layout-checks: LAYOUT_STAGE := final
layout-checks: LAYOUT_CHECKS_DIR := $(BUILD_DIR)/layout-checks/final
layout-checks: CHECK_TILE_DEF := $(TILE)/final/ge_tile.def
layout-checks: CHECK_TILE_CHAINS := $(TILE)/final/scan_chains.tsv
layout-checks: CHECK_TILE_SPEF := $(TILE)/final/ge_tile_slow.spef
layout-checks: CHECK_TILE_LEF := $(TILE)/final/ge_tile.lef
layout-checks: CHECK_TILE_LIBERTY := $(TILE)/final/ge_tile_typical.lib
layout-checks: CHECK_CLUSTER_DEF := $(CLUSTER)/final/ge_cluster.def
layout-checks: CHECK_CLUSTER_CHAINS := $(CLUSTER)/final/scan_chains.tsv
layout-checks: CHECK_CLUSTER_SPEF := $(CLUSTER)/final/ge_cluster_slow.spef
layout-checks: CHECK_SIGNOFF := --signoff-tile $(SIGNOFF_DIR)/ge_tile --signoff-cluster $(SIGNOFF_DIR)/ge_cluster

# The placed layout has no typical tile view and no extracted wires, so power
# there takes the slow view and wires estimated from placement.
layout-checks-placed: LAYOUT_STAGE := placement
layout-checks-placed: LAYOUT_CHECKS_DIR := $(BUILD_DIR)/layout-checks/placement
layout-checks-placed: CHECK_TILE_DEF := $(TILE)/place/4_place.def
layout-checks-placed: CHECK_TILE_CHAINS := $(TILE)/place/scan_chains.tsv
layout-checks-placed: CHECK_TILE_SPEF :=
layout-checks-placed: CHECK_TILE_LEF := $(TILE_LEF)
layout-checks-placed: CHECK_TILE_LIBERTY := $(TILE_SS_LIBERTY)
layout-checks-placed: CHECK_CLUSTER_DEF := $(CLUSTER)/place/4_place.def
layout-checks-placed: CHECK_CLUSTER_CHAINS := $(CLUSTER)/place/scan_chains.tsv
layout-checks-placed: CHECK_CLUSTER_SPEF :=
layout-checks-placed: CHECK_SIGNOFF :=

# Each check reads the files as the layout stages left them, and fails where one
# is missing. Every step runs, and the summary fails on any failed row or on a
# step that left no result. On the final layout the IR check also replays the
# sign-off command's workload, so the sign-off of both levels must run first.
layout-checks layout-checks-placed:
	rm -rf $(LAYOUT_CHECKS_DIR)
	mkdir -p $(LAYOUT_CHECKS_DIR)
	-python3 scripts/check_floorplan.py --design ge_tile --stage $(if $(filter final,$(LAYOUT_STAGE)),final,placement) --def $(CHECK_TILE_DEF) --chains $(CHECK_TILE_CHAINS) \
	  > $(LAYOUT_CHECKS_DIR)/floorplan_tile.txt
	-python3 scripts/check_floorplan.py --design ge_cluster --def $(CHECK_CLUSTER_DEF) --chains $(CHECK_CLUSTER_CHAINS) \
	  --lef $(CHECK_TILE_LEF) --tile-chains $(CHECK_TILE_CHAINS) > $(LAYOUT_CHECKS_DIR)/floorplan_cluster.txt
	-python3 scripts/check_layout_targets.py check --stage $(LAYOUT_STAGE) --tile-def $(CHECK_TILE_DEF) --tile-chains $(CHECK_TILE_CHAINS) \
	  $(if $(filter final,$(LAYOUT_STAGE)),--placed-tile-def $(TILE)/place/4_place.def) --cluster-def $(CHECK_CLUSTER_DEF) --cluster-chains $(CHECK_CLUSTER_CHAINS) \
	  --tile-lef $(CHECK_TILE_LEF) --results $(LAYOUT_CHECKS_DIR)/targets.json > $(LAYOUT_CHECKS_DIR)/targets.txt
	-python3 scripts/static_ir.py --tile-def $(CHECK_TILE_DEF) $(if $(CHECK_TILE_SPEF),--tile-spef $(CHECK_TILE_SPEF)) \
	  --tile-sources $(TILE)/grid/power_sources.toml --cluster-def $(CHECK_CLUSTER_DEF) $(if $(CHECK_CLUSTER_SPEF),--cluster-spef $(CHECK_CLUSTER_SPEF)) \
	  --cluster-sources $(CLUSTER)/grid/power_sources.toml --tile-lef $(CHECK_TILE_LEF) --tile-liberty $(CHECK_TILE_LIBERTY) \
	  --workers $(LAYOUT_CHECKS_THREADS) $(CHECK_SIGNOFF) --out $(LAYOUT_CHECKS_DIR)/ir --results $(LAYOUT_CHECKS_DIR)/ir.json > $(LAYOUT_CHECKS_DIR)/ir.txt
	python3 scripts/check_layout_targets.py summary --results $(LAYOUT_CHECKS_DIR)/targets.json $(LAYOUT_CHECKS_DIR)/ir.json \
	  --floorplan ge_tile=$(LAYOUT_CHECKS_DIR)/floorplan_tile.txt ge_cluster=$(LAYOUT_CHECKS_DIR)/floorplan_cluster.txt \
	  --out $(LAYOUT_CHECKS_DIR)/summary.txt
