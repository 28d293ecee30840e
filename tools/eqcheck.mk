# Equivalence with eqcheck

TOOL_COMMANDS += eqcheck
EQCHECK_VERSION := $(shell eqcheck --version 2>&1)

# $(call equivalence,TOP,FILES,NETLIST,HINTS_DIR,WORK_DIR,CLOCKS,CONSTANTS,REMOVED_PORTS)
# The reference is the RTL as word-level cells. Outputs that the RTL ties off and the netlist drives (scan_out) are cut
# from both sides. eqcheck refuses paths through a link and inputs in its working folder, so the job runs in the real
# folder with the inputs one folder below.
equivalence = rm -rf $(5) && mkdir -p $(5)/in \
  && gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(SLOW_MACRO_LIBERTY),--lib $(lib)) --ignore-assertions \
       $(foreach port,$(8),--remove-port $(port)) --findings $(5)/in/findings.txt -o $(5)/in/$(1).ref.v $(2) \
       > $(5)/reference.log 2>&1 \
  && python3 tests/remove_ports.py $(1) $(8) < $(3) > $(5)/in/$(1).v \
  && cp -r $(4) $(5)/in/hints \
  && sed -e "s|@TOP@|$(1)|g" \
         -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBERTY) $(SLOW_MACRO_LIBERTY),'$(lib)'))|" \
         -e "s|@CLOCKS@|$(6)|" \
         -e "s|@CONSTANTS@|$(7)|" \
         -e "s|@THREADS@|$(THREADS)|" \
         tools/eqcheck_job.yaml > $(5)/job.yaml \
  && cd $$(realpath $(5)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep 'Verdict:' eqcheck.out; exit $$status; }
