# Layout scripts run in laypnr at a pinned thread count.
#
# --no-guess ends a run with exit status 2 or more where an SDC object matches
# nothing, a setting is defaulted or a script stops on an error. Status 1 only
# says that the run's own end checks (setup, limits) missed, which the placed
# timing report and its target judge, so it is let through.
TOOL_COMMANDS += laypnr
PNR_VERSION := $(shell laypnr -version 2>&1)
PNR_THREADS ?= 8
PNR = run_pnr() { laypnr -threads $(PNR_THREADS) -no_splash -exit --no-guess "$$1"; status=$$?; test $$status -le 1; }; run_pnr

# Run checks, commands and options that laypnr has beyond OpenROAD, which the
# layout scripts reach through flow/lib/tool_steps.tcl. The file is part of
# every layout stage's hash through PNR_STEPS.
PNR_STEPS := tools/pnr_steps.tcl
export LAYOUT_TOOL_STEPS := $(PNR_STEPS)
