# Tool commands, included by the Makefile

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# the layout tool's own steps, by event (flow/common.tcl)
export HOOKS = tools/hooks

SYNTH_EFFORT ?= medium
SYNTH_MARGIN ?= 0.05
export SYNTH_EFFORT SYNTH_MARGIN

# run a command into a log, and show the log's end if it fails
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# synthesis of the level in LEVEL
synthesize = $(call logged,$(SYNTH) tools/synth.tcl,$(BUILD_DIR)/synth.log)

# a layout stage: script, log
layout = $(call logged,$(PNR) -threads $(THREADS) -no_splash -exit $(1),$(2))

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

include tools/eqcheck.mk
include tools/sim.mk
include tools/mutant_equiv.mk
