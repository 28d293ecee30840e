# Four-state simulation with Poppy

TOOL_COMMANDS += poppy
POPPY_VERSION := $(shell poppy --version 2>&1)

# $(call four_state_run,BENCH_TOP,FILE_LIST,PLUSARGS,LOG)
four_state_run = poppy sim --threads $(THREADS) --seed 1 --top $(1) -f $(2) $(3) > $(4) 2>&1
