# Unit testbench of the event crossbar in Verilator and Poppy

CROSSBAR_BENCH_DIR := $(BUILD_DIR)/ge_event_crossbar/bench
CROSSBAR_BENCH_TOP := ge_event_crossbar_tb
CROSSBAR_BENCH_SEEDS := 1 2 3

# The crossbar's files are taken from the cluster's list, so that a new crossbar module comes along. A scratch copy of
# the RTL can be given on the command line in their place.
CROSSBAR_RTL ?= $(filter rtl/ge_pkg.sv rtl/ge_xbar_%.sv rtl/ge_event_crossbar%.sv,$(CLUSTER_RTL))
CROSSBAR_BENCH_FILES = $(CROSSBAR_RTL) tb/$(CROSSBAR_BENCH_TOP).sv

# A run passes when the simulator ends with status 0, prints BENCH PASS and no BENCH FAIL.
# $(call crossbar_verdict,STATUS,LOG)
crossbar_verdict = test $(1) -eq 0 && grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2)

.PHONY: bench-crossbar
bench-crossbar:
	rm -rf $(CROSSBAR_BENCH_DIR)
	mkdir -p $(CROSSBAR_BENCH_DIR)/verilator $(CROSSBAR_BENCH_DIR)/four-state
	printf '%s\n' $(CROSSBAR_BENCH_FILES) > $(CROSSBAR_BENCH_DIR)/files.f
	@failed=0; \
	if verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -j $(THREADS) \
	  --top-module $(CROSSBAR_BENCH_TOP) --Mdir $(CROSSBAR_BENCH_DIR)/verilator -o bench -f $(CROSSBAR_BENCH_DIR)/files.f \
	  > $(CROSSBAR_BENCH_DIR)/verilator/build.log 2>&1; then \
	  for seed in $(CROSSBAR_BENCH_SEEDS); do \
	    log=$(CROSSBAR_BENCH_DIR)/verilator/seed$$seed.log; \
	    status=0; $(CROSSBAR_BENCH_DIR)/verilator/bench +verilator+seed+$$seed +seed=$$seed > $$log 2>&1 || status=$$?; \
	    { grep -E '^(pass|FAIL) ' $$log || true; } | sed 's/^/  /'; \
	    if $(call crossbar_verdict,$$status,$$log); then echo "pass  verilator +seed=$$seed"; \
	    else echo "FAIL  verilator +seed=$$seed, status $$status ($$log)"; failed=1; fi; \
	  done; \
	else \
	  tail -20 $(CROSSBAR_BENCH_DIR)/verilator/build.log; echo "FAIL  verilator build"; failed=1; \
	fi; \
	for seed in $(CROSSBAR_BENCH_SEEDS); do \
	  log=$(CROSSBAR_BENCH_DIR)/four-state/seed$$seed.log; \
	  status=0; $(call four_state_run,$(CROSSBAR_BENCH_TOP),$(CROSSBAR_BENCH_DIR)/files.f,+seed=$$seed,$$log) || status=$$?; \
	  { grep -E '^(pass|FAIL) ' $$log || true; } | sed 's/^/  /'; \
	  if $(call crossbar_verdict,$$status,$$log); then echo "pass  four-state +seed=$$seed"; \
	  else echo "FAIL  four-state +seed=$$seed, status $$status ($$log)"; failed=1; fi; \
	done; \
	exit $$failed
