# Flat timing of the cluster with every tile's netlist and parasitics, in every mode at both corners

# One session a mode and corner. The layout tool's include sets the runner; sta stands in without it, at about
# 7.5 GB a session.
FLAT_TIMING_RUNNER ?= sta -threads 1 -no_splash -exit
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_DIR := $(BUILD_DIR)/flat_timing

# Skew across the hierarchy, from the specification's targets
FLAT_SKEW_LIMIT_PS := 100

# The layout flow's final files by default. FLAT_TIMING_SOURCE = signoff takes the netlists and parasitics that the
# sign-off run extracted instead.
FLAT_TIMING_SOURCE ?= final
ifeq ($(FLAT_TIMING_SOURCE),signoff)
FLAT_TILE_NETLIST := $(SIGNOFF_DIR)/ge_tile/layout/final.v
FLAT_CLUSTER_NETLIST := $(SIGNOFF_DIR)/ge_cluster/layout/final.v
FLAT_TILE_SPEF_SLOW := $(SIGNOFF_DIR)/ge_tile/parasitics/slow.spef
FLAT_TILE_SPEF_FAST := $(SIGNOFF_DIR)/ge_tile/parasitics/fast.spef
FLAT_CLUSTER_SPEF_SLOW := $(SIGNOFF_DIR)/ge_cluster/parasitics/slow.spef
FLAT_CLUSTER_SPEF_FAST := $(SIGNOFF_DIR)/ge_cluster/parasitics/fast.spef
else
FLAT_TILE_NETLIST := $(BUILD_DIR)/ge_tile/final/ge_tile.v
FLAT_CLUSTER_NETLIST := $(BUILD_DIR)/ge_cluster/final/ge_cluster.v
FLAT_TILE_SPEF_SLOW := $(BUILD_DIR)/ge_tile/final/ge_tile_slow.spef
FLAT_TILE_SPEF_FAST := $(BUILD_DIR)/ge_tile/final/ge_tile_fast.spef
FLAT_CLUSTER_SPEF_SLOW := $(BUILD_DIR)/ge_cluster/final/ge_cluster_slow.spef
FLAT_CLUSTER_SPEF_FAST := $(BUILD_DIR)/ge_cluster/final/ge_cluster_fast.spef
endif

# Every mode at both corners unless these name fewer
FLAT_TIMING_MODES ?=
FLAT_TIMING_CORNERS ?=

flat_timing = python3 scripts/flat_timing.py --runner '$(FLAT_TIMING_RUNNER)' --jobs $(FLAT_TIMING_JOBS) \
  --skew-limit-ps $(FLAT_SKEW_LIMIT_PS) $(if $(FLAT_TIMING_MODES),--modes $(FLAT_TIMING_MODES)) \
  $(if $(FLAT_TIMING_CORNERS),--corners $(FLAT_TIMING_CORNERS))

# Every input must exist, since a missing netlist or SPEF fails the run rather than timing without it.
.PHONY: flat-timing flat-timing-placed
flat-timing:
	$(flat_timing) --out $(FLAT_TIMING_DIR) --tile-netlist $(FLAT_TILE_NETLIST) --cluster-netlist $(FLAT_CLUSTER_NETLIST) \
	  --tile-spef SS=$(FLAT_TILE_SPEF_SLOW) --tile-spef FF=$(FLAT_TILE_SPEF_FAST) \
	  --cluster-spef SS=$(FLAT_CLUSTER_SPEF_SLOW) --cluster-spef FF=$(FLAT_CLUSTER_SPEF_FAST)

# Development run on the placed netlists, with ideal clocks and no parasitics, which signs nothing off
flat-timing-placed: $(TILE_PLACE_STAMP) $(CLUSTER_PLACE_STAMP)
	$(flat_timing) --out $(FLAT_TIMING_DIR)/placed --tile-netlist $(TILE)/place/4_place.v \
	  --cluster-netlist $(CLUSTER)/place/4_place.v --development --ideal-clocks
