# Gate-level simulation of the tile and cluster netlists

NETSIM_STAGE ?= place
NETSIM_DIR := $(BUILD_DIR)/netsim/$(NETSIM_STAGE)

# netlists and chain order of the stage
ifeq ($(NETSIM_STAGE),final)
NETSIM_TILE_NETLIST ?= $(BUILD_DIR)/ge_tile/final/ge_tile.v
NETSIM_CLUSTER_NETLIST ?= $(BUILD_DIR)/ge_cluster/final/ge_cluster.v
else ifeq ($(NETSIM_STAGE),place)
NETSIM_TILE_NETLIST ?= $(BUILD_DIR)/ge_tile/place/4_place.v
NETSIM_CLUSTER_NETLIST ?= $(BUILD_DIR)/ge_cluster/place/4_place.v
else
$(error NETSIM_STAGE is place or final, not $(NETSIM_STAGE))
endif
NETSIM_TILE_CHAINS ?= $(BUILD_DIR)/ge_tile/$(NETSIM_STAGE)/scan_chains.tsv
NETSIM_CLUSTER_CHAINS ?= $(BUILD_DIR)/ge_cluster/$(NETSIM_STAGE)/scan_chains.tsv

# cell models
# The kit has models of its RVT cells only, so the LVT and SLVT models are made from them by name.
# The clock tree has no delay in simulation, so data launched on an edge can reach a register whose clock passes more
# buffers in the same time step. In a chain that register is skipped and the chain fails one cell short. Should that
# show on a netlist with a clock tree, set NETSIM_CLOCK_TO_Q (ns) to delay every register and latch output, which makes
# the scan shift about three times slower.
NETSIM_CLOCK_TO_Q ?=
NETSIM_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
NETSIM_CELL_DIR := $(BUILD_DIR)/netsim/cells$(if $(NETSIM_CLOCK_TO_Q),_q$(NETSIM_CLOCK_TO_Q))
NETSIM_CELLS := $(NETSIM_CELL_DIR)/cells.f
netsim_delay_script = s/^\(\s*\)buf (\(QN\?\), /\1buf \#($(NETSIM_CLOCK_TO_Q)) (\2, /
netsim_output_delay = $(if $(NETSIM_CLOCK_TO_Q),$(netsim_delay_script))

$(NETSIM_CELLS): $(NETSIM_KIT_MODELS) sim/netlist.mk
	test -n "$(filter %_SEQ_RVT_TT_220101.v,$(NETSIM_KIT_MODELS))"
	rm -rf $(NETSIM_CELL_DIR)
	mkdir -p $(NETSIM_CELL_DIR)
	@for flavor in R L SL; do \
	  mkdir -p $(NETSIM_CELL_DIR)/$$flavor; \
	  for model in $(NETSIM_KIT_MODELS); do \
	    copy=$(NETSIM_CELL_DIR)/$$flavor/$$(basename $$model); \
	    strip=; if [ $$flavor != R ]; then strip='/^primitive/,/^endprimitive/d'; fi; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e '$(netsim_output_delay)' -e "$$strip" $$model > $$copy; \
	    echo $$copy >> $@.tmp; \
	  done; \
	done
	mv $@.tmp $@

# Cells of the scan capture reference. Its flops come from sim/reference_flops.v, whose state the bench sets and reads,
# so the kit's flops of the same names are renamed out of the way.
NETSIM_REFERENCE_CELL_DIR := $(BUILD_DIR)/netsim/reference_cells
NETSIM_REFERENCE_CELLS := $(NETSIM_REFERENCE_CELL_DIR)/cells.f

$(NETSIM_REFERENCE_CELLS): $(NETSIM_CELLS) sim/reference_flops.v
	rm -rf $(NETSIM_REFERENCE_CELL_DIR)
	mkdir -p $(NETSIM_REFERENCE_CELL_DIR)
	@for flavor in R L SL; do \
	  mkdir -p $(NETSIM_REFERENCE_CELL_DIR)/$$flavor; \
	  for model in $$(grep "/$$flavor/" $(NETSIM_CELLS)); do \
	    copy=$(NETSIM_REFERENCE_CELL_DIR)/$$flavor/$$(basename $$model); \
	    sed -E 's/^module (DFFHQNx[123]|DFFASRHQNx1)_/module kit_\1_/' $$model > $$copy; \
	    echo $$copy >> $@.tmp; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" sim/reference_flops.v > $(NETSIM_REFERENCE_CELL_DIR)/$$flavor/reference_flops.v; \
	  echo $(NETSIM_REFERENCE_CELL_DIR)/$$flavor/reference_flops.v >> $@.tmp; \
	done
	test $$(grep -c . $@.tmp) -eq $$(($$(grep -c . $(NETSIM_CELLS)) + 3))
	mv $@.tmp $@

# scan chain lengths and inversions for the scan shift bench
$(NETSIM_DIR)/scan_chains.svh: $(NETSIM_TILE_CHAINS) $(NETSIM_CLUSTER_CHAINS) scripts/scan_shift_setup.py
	mkdir -p $(NETSIM_DIR)
	python3 scripts/scan_shift_setup.py --tile-chains $(NETSIM_TILE_CHAINS) --cluster-chains $(NETSIM_CLUSTER_CHAINS) \
	  --output $@ > $(NETSIM_DIR)/scan_chains.txt

NETSIM_TILE_FILES := -f $(NETSIM_CELLS) $(NETSIM_TILE_NETLIST)
NETSIM_CLUSTER_FILES := -f $(NETSIM_CELLS) $(NETSIM_TILE_NETLIST) $(NETSIM_CLUSTER_NETLIST)

# A run passes when the simulator exits 0, the log holds the bench's pass line and no line reports an error or a failure.
# Its time and memory go to NAME.time.
# $(call netlist_sim,NAME,BENCH_TOP,FILES,PLUSARGS,PASS_LINE[,START_SEED])
netlist_sim = status=0; \
  /usr/bin/time -f '%e s, %M KB' -o $(NETSIM_DIR)/$(1).time $(call netlist_sim_run,$(2),$(3),$(4),$(NETSIM_DIR)/$(1).log,$(6)) \
    || status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^$(5)$$' $(NETSIM_DIR)/$(1).log && ! grep -q -E 'ERROR|FAIL' $(NETSIM_DIR)/$(1).log; then \
    echo "pass  $(1) ($$(tail -1 $(NETSIM_DIR)/$(1).time))"; \
  else \
    echo "FAIL  $(1) (exit $$status, $(NETSIM_DIR)/$(1).log)"; grep -i -E 'error|fail' $(NETSIM_DIR)/$(1).log | head -20 || true; failed=1; \
  fi

.PHONY: scan-shift-sim scan-capture-sim four-state-sim mbist-sim netlist-sims
netlist-sims: scan-shift-sim scan-capture-sim four-state-sim mbist-sim

scan-shift-sim: $(NETSIM_CELLS) $(NETSIM_DIR)/scan_chains.svh $(NETSIM_TILE_NETLIST) $(NETSIM_CLUSTER_NETLIST)
	@failed=0; \
	$(call netlist_sim,scan_shift,ge_scan_shift_tb,$(NETSIM_CLUSTER_FILES) -f tb/ge_scan_shift_tb.f +incdir+$(NETSIM_DIR),,SCAN SHIFT PASS); \
	exit $$failed

# Scan capture loads the final netlist through its chains and unloads it after one capture pulse. The reference is the
# synthesized netlist before scan, which has the same register names. Its flops are set to the loaded state, and its
# unscanned flops and SRAMs to what the final netlist's bench recorded of them before the capture, and it is clocked
# once with the same pins. The chain order view must come from the same stage as the netlists (VIEWS_STAGE).
NETSIM_CHAIN_ORDER ?= $(HANDOFF_DIR)/ge_cluster.chain_order.tsv
NETSIM_REFERENCE_TILE_NETLIST ?= $(TILE_NETLIST)
NETSIM_REFERENCE_CLUSTER_NETLIST ?= $(CLUSTER_NETLIST)
NETSIM_REFERENCE_FILES := -f $(NETSIM_REFERENCE_CELLS) $(NETSIM_REFERENCE_TILE_NETLIST) $(NETSIM_REFERENCE_CLUSTER_NETLIST)
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_RECORD := $(NETSIM_DIR)/scan_capture_record.txt
SCAN_CAPTURE_UNLOAD := $(NETSIM_DIR)/scan_capture_unload.txt
SCAN_CAPTURE_CAPTURED := $(NETSIM_DIR)/scan_capture_reference.txt
SCAN_CAPTURE_NETLISTS := --tile-netlist $(NETSIM_REFERENCE_TILE_NETLIST) --cluster-netlist $(NETSIM_REFERENCE_CLUSTER_NETLIST)

# The load pattern and its table are written together, so that a missing table
# (a copy of the build that left out its large files) writes both again.
$(NETSIM_DIR)/scan_capture.svh $(NETSIM_DIR)/scan_capture_load.tsv &: $(NETSIM_CHAIN_ORDER) $(NETSIM_TILE_NETLIST) \
  $(NETSIM_CLUSTER_NETLIST) scripts/scan_capture_setup.py
	mkdir -p $(NETSIM_DIR)
	python3 scripts/scan_capture_setup.py --chain-order $(NETSIM_CHAIN_ORDER) --tile-netlist $(NETSIM_TILE_NETLIST) \
	  --cluster-netlist $(NETSIM_CLUSTER_NETLIST) --seed $(SCAN_CAPTURE_SEED) --output $(NETSIM_DIR)/scan_capture.svh \
	  --load-output $(NETSIM_DIR)/scan_capture_load.tsv > $(NETSIM_DIR)/scan_capture.txt
	cat $(NETSIM_DIR)/scan_capture.txt

# Each step runs only after the one before it passed, and every file that a step reads is removed first, so that a
# step which fails can't leave an older file behind for the next.
scan-capture-sim: $(NETSIM_CELLS) $(NETSIM_REFERENCE_CELLS) $(NETSIM_DIR)/scan_capture.svh $(NETSIM_DIR)/scan_capture_load.tsv \
  $(NETSIM_TILE_NETLIST) \
  $(NETSIM_CLUSTER_NETLIST) $(NETSIM_REFERENCE_TILE_NETLIST) $(NETSIM_REFERENCE_CLUSTER_NETLIST) \
  scripts/scan_capture_reference.py
	@failed=0; \
	rm -f $(SCAN_CAPTURE_RECORD) $(SCAN_CAPTURE_UNLOAD) $(SCAN_CAPTURE_CAPTURED) $(NETSIM_DIR)/scan_capture_reference.svh \
	  $(NETSIM_DIR)/scan_capture.log; \
	$(call netlist_sim,scan_capture_unload,ge_scan_capture_tb,$(NETSIM_CLUSTER_FILES) -f tb/ge_scan_capture_tb.f \
	  +incdir+$(NETSIM_DIR),+capture_record=$(SCAN_CAPTURE_RECORD) +capture_unload=$(SCAN_CAPTURE_UNLOAD),SCAN CAPTURE UNLOAD RECORDED); \
	if [ $$failed -eq 0 ]; then \
	  python3 scripts/scan_capture_reference.py load --load $(NETSIM_DIR)/scan_capture_load.tsv \
	    --record $(SCAN_CAPTURE_RECORD) $(SCAN_CAPTURE_NETLISTS) --output $(NETSIM_DIR)/scan_capture_reference.svh \
	    || failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
	  $(call netlist_sim,scan_capture_reference,ge_scan_capture_reference_tb,$(NETSIM_REFERENCE_FILES) \
	    -f tb/ge_scan_capture_reference_tb.f +incdir+$(NETSIM_DIR),+capture_reference=$(SCAN_CAPTURE_CAPTURED),SCAN CAPTURE REFERENCE RECORDED); \
	fi; \
	if [ $$failed -eq 0 ]; then \
	  python3 scripts/scan_capture_reference.py compare --chain-order $(NETSIM_CHAIN_ORDER) \
	    --load $(NETSIM_DIR)/scan_capture_load.tsv --record $(SCAN_CAPTURE_RECORD) --captured $(SCAN_CAPTURE_CAPTURED) \
	    --unload $(SCAN_CAPTURE_UNLOAD) $(SCAN_CAPTURE_NETLISTS) --cell-models $(NETSIM_REFERENCE_CELLS) \
	    > $(NETSIM_DIR)/scan_capture.log || failed=1; \
	  grep -E '^(MISCOMPARE|ERROR|scan capture|not comparable|[0-9]+ captured bits|SCAN CAPTURE)' \
	    $(NETSIM_DIR)/scan_capture.log || true; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "SCAN CAPTURE FAIL"; fi; \
	exit $$failed

four-state-sim: $(NETSIM_CELLS) $(NETSIM_TILE_NETLIST) $(NETSIM_CLUSTER_NETLIST)
	@mkdir -p $(NETSIM_DIR); failed=0; \
	$(call netlist_sim,four_state_cluster,ge_netlist_tb_reset,$(NETSIM_CLUSTER_FILES) -f tb/ge_netlist_tb_reset.f,,FOUR-STATE PASS); \
	$(call netlist_sim,four_state_tile,ge_netlist_tb_tile_reset,$(NETSIM_TILE_FILES) -f tb/ge_netlist_tb_tile_reset.f,,FOUR-STATE PASS); \
	exit $$failed

# Each faulty run makes one macro fail and the bench expects that macro alone to fail, at the planted word and bit.
# There is a stuck-at and a coupling fault in each kind of macro, one in a north tile and one in a south tile. Each
# coupling fault has its aggressor above its victim, so only a descending March element can find it. Registers start at
# random values, as in silicon, because the acknowledge synchronizer of the BIST handshake on tck has no reset and would
# keep every BIST run unknown in four-state simulation (four-state-sim reports that).
MBIST_START_SEED ?= 1
MBIST_FAULTS := record_stuck bin_stuck bin_coupling record_coupling
MBIST_FAULT_record_stuck := +sram_fault=u_tile_6.u_vertex_update.u_record_ram_2 +sram_fault_addr=200 +sram_fault_bit=77 \
  +sram_fault_stuck=0
MBIST_FAULT_bin_stuck := +sram_fault=u_tile_1.u_coalescer.u_bin_ram_5 +sram_fault_addr=37 +sram_fault_bit=50 \
  +sram_fault_stuck=1
MBIST_FAULT_bin_coupling := +sram_fault=u_tile_5.u_coalescer.u_bin_ram_2 +sram_fault_addr=21 +sram_fault_bit=9 \
  +sram_fault_stuck=1 +sram_fault_aggressor=100
MBIST_FAULT_record_coupling := +sram_fault=u_tile_2.u_vertex_update.u_record_ram_3 +sram_fault_addr=65 \
  +sram_fault_bit=120 +sram_fault_stuck=0 +sram_fault_aggressor=230

mbist-sim: $(NETSIM_CELLS) $(NETSIM_TILE_NETLIST) $(NETSIM_CLUSTER_NETLIST)
	@mkdir -p $(NETSIM_DIR); failed=0; \
	$(call netlist_sim,mbist_clean,ge_netlist_tb_mbist,$(NETSIM_CLUSTER_FILES) -f tb/ge_netlist_tb_mbist.f,,MBIST PASS,$(MBIST_START_SEED)); \
	$(foreach fault,$(MBIST_FAULTS),\
	  $(call netlist_sim,mbist_$(fault),ge_netlist_tb_mbist,$(NETSIM_CLUSTER_FILES) -f tb/ge_netlist_tb_mbist.f,$(MBIST_FAULT_$(fault)),MBIST PASS,$(MBIST_START_SEED)); \
	  grep -E '^(sram model|BIST macro)' $(NETSIM_DIR)/mbist_$(fault).log || true;) \
	exit $$failed
