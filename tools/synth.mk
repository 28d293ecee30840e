# Synthesis with gatesyn

TOOL_COMMANDS += gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>&1)

# DFFHQx4 has no scan twin.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_*

# Integrated clock gate, and the fewest register bits that share an enable to get one. Smaller banks keep their
# multiplexer, because a gate of 0.26 um2 and its clock branch do not pay for a few bits.
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 8

# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACK_BOXES,BLACK_BOX_LIBERTY)
synthesize = SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBERTY='$(SLOW_LIBERTY)' \
  SYNTH_MACRO_LIBERTY='$(SLOW_MACRO_LIBERTY) $(6)' \
  SYNTH_LEF='$(TECH_LEF) $(CELL_LEF)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
  SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' \
  SYNTH_BLACK_BOXES='$(5)' \
  SYNTH_SDC_DIR='$(SDC_PROCEDURE_DIR)' \
  gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# cells, slack and latest path of a run
synth_summary = grep -E '^Note: \[FLOW-04[0-6]\]' $(1)/synth.log
