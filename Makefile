# Creedite-GE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

THREADS := 4
BUILD_DIR := build
SIGNOFF_DIR := $(BUILD_DIR)/signoff
export BUILD_DIR THREADS

empty :=
space := $(empty) $(empty)
comma := ,

# commands every step needs, to which each tools/*.mk adds its own
TOOL_COMMANDS := python3 sha1sum verilator signoff

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAMS := fakeregfile_128x64 fakeram_256x128

# The first Liberty file sets the units (ps, fF), so a cell library leads and the SRAM views, in ns and pF, come last.
SLOW_LIBERTY := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SLOW_MACRO_LIBERTY := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The port budgets in the SDC use the sign-off procedures, which the SDC sources from here.
SDC_PROCEDURE_DIR := /opt/signoff

# designs
design_info = $(shell python3 tests/design_info.py designs/$(1).json $(2))
TILE_RTL := $(call design_info,ge_tile,files)
CLUSTER_RTL := $(call design_info,ge_cluster,files)

# Stage stamps are named by a hash of the inputs' names and contents, so a fresh checkout over an old build folder redoes
# only the stages whose inputs changed. $(call content_hash,FILES,WORDS)
content_hash = $(shell { echo '$(strip $(2))'; sha1sum $(sort $(1)); } 2>&1 | sha1sum | cut -c1-16)

include $(sort $(wildcard tools/*.mk))

.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "not installed: $$command"; exit 1; }; done

.PHONY: help
help:
	@echo "make synth-tile synth-cluster      synthesis of each level"
	@echo "make bench-tile bench-cluster      testbench in Verilator and in the four-state simulator"
	@echo "make bench-crossbar              unit testbench of the event crossbar in both simulators"
	@echo "make equiv-tile                  synthesized tile netlist against the RTL"
	@echo "make equiv-tile-place            placed tile netlist against the RTL"
	@echo "make early-tile early-cluster      constraints and taps before routing"
	@echo "make tile-place cluster-place      layout of each level through global placement"
	@echo "make tile-floorplan-check cluster-floorplan-check   placed layout against the floorplan and scan targets"
	@echo "make tile-cts tile-groute tile-route tile-final tile-views   tile layout after placement, GDS and views"
	@echo "make cluster-cts cluster-route cluster-final cluster-views    cluster layout after placement, GDS and views"
	@echo "make handoff                       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make handoff-sdc                   stand-alone SDC of every mode of both levels, each read back"
	@echo "make test-views                    chain order and BIST macro map"
	@echo "make doc-pictures                  pictures of both levels in doc/images"
	@echo "make layout-checks flat-timing     own checks of the layout targets and of timing across the hierarchy"
	@echo "make scan-shift-sim scan-capture-sim four-state-sim mbist-sim   simulations of the final netlists"
	@echo "make fail-locations              MBIST and scan capture fails placed through the test views"
	@echo "make own-checks                    all of the project's own checks"
	@echo "make ci                            what CI runs"
	@echo "make signoff                       every level from RTL to GDS, then sign-off and the own checks"

# synthesis
TILE_SYNTH_DIR := $(BUILD_DIR)/ge_tile/synth
TILE_SYNTH_SDC := constraints/ge_tile/ge_tile.sdc
SYNTH_SETTINGS := $(SYNTH_VERSION) $(SLOW_LIBERTY) $(SLOW_MACRO_LIBERTY) $(TECH_LEF) $(CELL_LEF)
TILE_SYNTH_HASH := $(call content_hash,$(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl tools/synth.mk,$(SYNTH_SETTINGS))
TILE_SYNTH_STAMP := $(TILE_SYNTH_DIR)/done.$(TILE_SYNTH_HASH)
TILE_NETLIST := $(TILE_SYNTH_DIR)/ge_tile.v

.PHONY: synth-tile synth-cluster
synth-tile: $(TILE_SYNTH_STAMP)

# The layout stages take the netlist and its SDC by name.
$(TILE_NETLIST) $(TILE_SYNTH_DIR)/ge_tile.sdc: | $(TILE_SYNTH_STAMP)
	test -f $@

$(TILE_SYNTH_STAMP):
	rm -rf $(TILE_SYNTH_DIR)
	mkdir -p $(TILE_SYNTH_DIR)
	@echo "synthesis of ge_tile in $(TILE_SYNTH_DIR)"
	@$(call synthesize,ge_tile,$(TILE_SYNTH_DIR),$(TILE_SYNTH_SDC),$(TILE_RTL),,)
	cp $(TILE_SYNTH_SDC) $(TILE_SYNTH_DIR)/ge_tile.sdc
	@$(call synth_summary,$(TILE_SYNTH_DIR))
	touch $@

# tile layout and its views
include flow/flow.mk

# The tile is hardened on its own and stands in the cluster's synthesis as its placed slow view. Without that view the
# lane outputs would be untimed, and the crossbar entries that they load would get no clock gate.
CLUSTER_SYNTH_DIR := $(BUILD_DIR)/ge_cluster/synth
CLUSTER_SYNTH_SDC := constraints/ge_cluster/ge_cluster.sdc
CLUSTER_SYNTH_HASH := $(call content_hash,$(CLUSTER_RTL) $(CLUSTER_SYNTH_SDC) tools/synth.tcl tools/synth.mk,$(SYNTH_SETTINGS) $(TILE_VIEWS_SS_HASH))
CLUSTER_SYNTH_STAMP := $(CLUSTER_SYNTH_DIR)/done.$(CLUSTER_SYNTH_HASH)
CLUSTER_NETLIST := $(CLUSTER_SYNTH_DIR)/ge_cluster.v
synth-cluster: $(CLUSTER_SYNTH_STAMP)

$(CLUSTER_NETLIST) $(CLUSTER_SYNTH_DIR)/ge_cluster.sdc: | $(CLUSTER_SYNTH_STAMP)
	test -f $@

$(CLUSTER_SYNTH_STAMP): | $(TILE_VIEWS_SS_STAMP)
	rm -rf $(CLUSTER_SYNTH_DIR)
	mkdir -p $(CLUSTER_SYNTH_DIR)
	@echo "synthesis of ge_cluster in $(CLUSTER_SYNTH_DIR)"
	@$(call synthesize,ge_cluster,$(CLUSTER_SYNTH_DIR),$(CLUSTER_SYNTH_SDC),$(CLUSTER_RTL),ge_tile,$(TILE_SS_LIBERTY))
	cp $(CLUSTER_SYNTH_SDC) $(CLUSTER_SYNTH_DIR)/ge_cluster.sdc
	@$(call synth_summary,$(CLUSTER_SYNTH_DIR))
	touch $@

# cluster layout
include flow/cluster.mk
include flow/test_views.mk
include flow/layout_checks.mk
include flow/flat_timing.mk
include sim/netlist.mk

# testbench
# Each run takes one line of the design's plusargs and must end in BENCH PASS, built and judged as in the sign-off bench
# check, where the simulator's own closing lines (starting with "- ") are passed over. The file lists tb/NAME_tb.f hold the RTL, the SRAM
# models and the bench. The tile's list also binds tb/ge_tile_port_checks.sv into every tile, which the sign-off's bench
# leaves out, because the sign-off refuses a bench that reaches inside the design.
bench_runs = python3 tests/design_info.py designs/$(1).json plusargs
bench_period = $$(python3 tests/design_info.py designs/$(1).json period)
bench_verdict = grep -v '^- ' $(1) | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# The reset runs are repeated from three random register states and from all ones, as at power-up, because the other
# runs start from zero, which hides a register that the resets leave out.
BENCH_STARTS := seed1 seed2 seed3 ones

.PHONY: bench-tile bench-cluster
bench-tile: bench-ge_tile-verilator bench-ge_tile-four-state
bench-cluster: bench-ge_cluster-verilator bench-ge_cluster-four-state

bench-%-verilator:
	rm -rf $(BUILD_DIR)/$*/bench/verilator
	mkdir -p $(BUILD_DIR)/$*/bench/verilator
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -j $(THREADS) --top-module $(call design_info,$*,bench-top) \
	  --Mdir $(BUILD_DIR)/$*/bench/verilator -o bench -f tb/$*_tb.f \
	  > $(BUILD_DIR)/$*/bench/verilator/build.log 2>&1 || { tail -20 $(BUILD_DIR)/$*/bench/verilator/build.log; exit 1; }
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BUILD_DIR)/$*/bench/verilator/run$$run.log; \
	  $(BUILD_DIR)/$*/bench/verilator/bench +verilator+seed+1 $$plusargs +period_ns=$(call bench_period,$*) > $$log 2>&1 || true; \
	  if $(call bench_verdict,$$log); then echo "pass  $$plusargs"; else echo "FAIL  $$plusargs ($$log)"; failed=1; fi; \
	done < <($(call bench_runs,$*)); \
	for start in $(BENCH_STARTS); do \
	  case $$start in \
	    ones) start_args=+verilator+rand+reset+1;; \
	    *) start_args="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; \
	  esac; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); \
	    log=$(BUILD_DIR)/$*/bench/verilator/run$$run.log; \
	    $(BUILD_DIR)/$*/bench/verilator/bench $$plusargs +period_ns=$(call bench_period,$*) $$start_args > $$log 2>&1 || true; \
	    if $(call bench_verdict,$$log); then echo "pass  $$plusargs from $$start"; else echo "FAIL  $$plusargs from $$start ($$log)"; failed=1; fi; \
	  done < <($(call bench_runs,$*) | grep -E '^\+test=reset'); \
	done; \
	exit $$failed

# The four-state simulator carries on after a failed RTL assertion, and only its exit status tells, so a run must also
# end with status 0.
bench-%-four-state:
	rm -rf $(BUILD_DIR)/$*/bench/four-state
	mkdir -p $(BUILD_DIR)/$*/bench/four-state
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BUILD_DIR)/$*/bench/four-state/run$$run.log; \
	  status=0; $(call four_state_run,$(call design_info,$*,bench-top),tb/$*_tb.f,$$plusargs +period_ns=$(call bench_period,$*),$$log) || status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then echo "pass  $$plusargs"; else echo "FAIL  $$plusargs, status $$status ($$log)"; failed=1; fi; \
	done < <($(call bench_runs,$*)); \
	exit $$failed

# equivalence
TILE_PLACED_NETLIST := $(BUILD_DIR)/ge_tile/place/4_place.v
TILE_PLACED_DEF := $(BUILD_DIR)/ge_tile/place/4_place.def
TILE_CLOCKS := 'clk_core'
TILE_SCAN_CONSTANTS := scan_en: 0, test_mode: 0

.PHONY: equiv-tile equiv-tile-place
equiv-tile: $(TILE_SYNTH_STAMP)
	@echo "equivalence of $(TILE_NETLIST) with the RTL"
	@$(call equivalence,ge_tile,$(TILE_RTL),$(TILE_NETLIST),$(TILE_SYNTH_DIR)/hints,$(BUILD_DIR)/ge_tile/equiv/synth,$(TILE_CLOCKS),$(TILE_SCAN_CONSTANTS),)

# After scan stitching the chain outputs are driven, where the RTL ties them low.
equiv-tile-place: tile-place
	@echo "equivalence of $(TILE_PLACED_NETLIST) with the RTL"
	@$(call equivalence,ge_tile,$(TILE_RTL),$(TILE_PLACED_NETLIST),$(TILE_SYNTH_DIR)/hints,$(BUILD_DIR)/ge_tile/equiv/place,$(TILE_CLOCKS),$(TILE_SCAN_CONSTANTS),scan_out)

# sign-off
# Every run empties its own folder, so each gets one of its own.
signoff_run = signoff run -j $(THREADS) signoff/$(1).toml $(SIGNOFF_ARGS)

.PHONY: check-tile check-cluster early-tile early-cluster signoff signoff-tile signoff-cluster
# Mutants repeat every bench run many times, so they get more threads than a layout stage.
MUTANT_THREADS := 8

check-tile:
	signoff run -j $(MUTANT_THREADS) signoff/ge_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ge_tile.function

check-cluster:
	signoff run -j $(MUTANT_THREADS) signoff/ge_cluster.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ge_cluster.function

early-tile: tile-place
	$(call signoff_run,ge_tile) --early $(TILE_PLACED_DEF) --out $(SIGNOFF_DIR)/ge_tile.early

early-cluster: $(CLUSTER)/place/4_place.def
	$(call signoff_run,ge_cluster) --early $(CLUSTER)/place/4_place.def --out $(SIGNOFF_DIR)/ge_cluster.early

# The tile's planted faults simulate and time the tile netlist under the cluster, so its sign-off waits for the cluster.
signoff-tile: tile-final tile-views cluster-final
	$(call signoff_run,ge_tile)

# The cluster's planted scan capture fault places its fails through the chain order, a test view.
signoff-cluster: cluster-final cluster-views test-views
	$(call signoff_run,ge_cluster)

# The project's own checks of what the sign-off command doesn't measure, on the final files of both levels
OWN_CHECKS := layout-checks flat-timing scan-shift-sim scan-capture-sim four-state-sim mbist-sim test-views fail-locations

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step NETSIM_STAGE=final; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels from the checkout to GDS, sign-off of the tile and then of the cluster, and the own checks. Every step runs
# even after a failure, and the last line counts them.
SIGNOFF_STEPS := signoff-tile signoff-cluster handoff own-checks

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI
# Two lanes run side by side with their thread counts pinned, so that together they take the machine's 15 cores: the
# layout steps in order and then the tile's function checks, and the cluster's function checks, whose mutants take
# longest. Every step runs even after a failure and writes its own log in build/ci, and the last line counts the steps.
CI_DIR := $(BUILD_DIR)/ci
CI_LAYOUT_STEPS := synth-tile tile-place equiv-tile-place early-tile tile-floorplan-check synth-cluster cluster-place \
  early-cluster cluster-floorplan-check check-tile bench-crossbar
CI_FUNCTION_STEPS := check-cluster
CI_STEPS := check-tools $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)
CI_LAYOUT_THREADS := 4
CI_FUNCTION_THREADS := 11

# CI places the cluster with the placed tile views, which have the final outline and pins, so that it needn't route the tile.
ci_step = start=$$SECONDS; \
  if $(MAKE) -j 1 --no-print-directory $(1) TILE_VIEWS=place $(2) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "$$result $(1) $$((SECONDS - start)) s" | tee $(CI_DIR)/$(1).result

.PHONY: ci ci-layout ci-function
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@ci_start=$$SECONDS; \
	$(call ci_step,check-tools,); \
	$(MAKE) --no-print-directory -j 2 ci-layout ci-function; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^pass' $(CI_DIR)/$$step.result 2> /dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== FAILED $$step ($(CI_DIR)/$$step.log)"; tail -30 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "CI took $$((SECONDS - ci_start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-layout:
	@for step in $(CI_LAYOUT_STEPS); do \
	  $(call ci_step,$$step,THREADS=$(CI_LAYOUT_THREADS) PNR_THREADS=$(CI_LAYOUT_THREADS) MUTANT_THREADS=$(CI_LAYOUT_THREADS)); \
	done

ci-function:
	@for step in $(CI_FUNCTION_STEPS); do \
	  $(call ci_step,$$step,MUTANT_THREADS=$(CI_FUNCTION_THREADS)); \
	done
