# =============================================================================
# tools.mk : tool commands and their options
# =============================================================================

# =============================================================================
# Synthesis (gatesyn)
# =============================================================================

SYNTH_EXE        ?= gatesyn
SYNTH_SCRIPT      = $(ROOT)/tools/synth.tcl
SYNTH_CMD         = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?=
SYNTH_REF_CMD     = $(SYNTH_EXE) ref

# =============================================================================
# Place and route (laypnr, OpenROAD commands)
# =============================================================================

PNR_EXE          ?= laypnr
PNR_CMD           = $(PNR_EXE) -exit -no_splash
PNR_HOOK_DIR      = $(ROOT)/tools/hooks
PNR_HOOK_FILES    = $(wildcard $(PNR_HOOK_DIR)/*.tcl)
PNR_LATE_HOOKS    = $(wildcard $(PNR_HOOK_DIR)/late/*.tcl)

# The top's stages after placement take their hooks from a folder of their own
PNR_TOP_HOOK_DIR   = $(ROOT)/tools/hooks/obf
PNR_TOP_LATE_HOOKS = $(wildcard $(PNR_TOP_HOOK_DIR)/late/*.tcl)

PNR_EFFORT       ?= normal
PNR_SEED         ?= 1

# Tree limits: skew within 25 ps, so that port registers stay inside sign-off's
# 30 ps of the mean, and register clock slews aimed at 4/5 of 70 ps at the slow
# corner, which keeps them under the 60 ps limit at typical.
PNR_CTS_ARGS     ?= -max_skew 25 -max_sink_slew 70

# =============================================================================
# Equivalence (eqcheck)
# =============================================================================

EQUIV_EXE        ?= eqcheck
EQUIV_SCRIPT      = $(ROOT)/tools/eqcheck.sh
EQUIV_JOB         = $(ROOT)/tools/eqcheck_job.yaml
EQUIV_WALL_S     ?= 3600

# =============================================================================
# Simulation (Poppy)
# =============================================================================

SIM_EXE          ?= poppy

# =============================================================================
# Settings the tools read from the environment
# =============================================================================

TOOL_ENV = HOOK_DIR=$(PNR_HOOK_DIR) PNR_EFFORT=$(PNR_EFFORT) PNR_SEED=$(PNR_SEED) \
           SYNTH_EXE=$(SYNTH_EXE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
           EQUIV_EXE=$(EQUIV_EXE) EQUIV_WALL_S=$(EQUIV_WALL_S) CTS_TOOL_ARGS="$(PNR_CTS_ARGS)"

# Everything above and the tools' versions, for the stages' content hashes
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1; $(PNR_EXE) -version 2>&1; $(EQUIV_EXE) --version 2>&1)
TOOL_SETTINGS = $(TOOL_VERSIONS) $(SYNTH_EXE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(PNR_EXE) $(PNR_EFFORT) $(PNR_SEED) $(EQUIV_EXE)

# =============================================================================
# Presence
# =============================================================================
# CI calls this first, so that a missing tool fails at once by name.

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)"
