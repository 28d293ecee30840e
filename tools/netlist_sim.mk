# Gate-level simulation of the netlists with Poppy

TOOL_COMMANDS += poppy
NETSIM_THREADS ?= 2

# The cells' specify blocks hold only zero delays and timing checks, so they are left out. Every register starts
# unknown, or at random values drawn from START_SEED where one is given.
# $(call netlist_sim_run,BENCH_TOP,FILES,PLUSARGS,LOG,START_SEED)
netlist_sim_run = poppy sim -nospecify --timescale 1ns/1ps --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
  $(if $(5),-initreg random:$(5)) --seed 1 --top $(1) $(2) $(3) > $(4) 2>&1
