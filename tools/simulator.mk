# =============================================================================
# simulator.mk : four-state simulator commands (Poppy)
# =============================================================================

SIM_THREADS      ?= 4

# $(call sim_run,TOP,FILE_LIST): compile and run at once. Every register
# starts unknown, and $error, $fatal or a failed assertion gives exit 1.
sim_run           = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
                    --timescale 1ns/1ps --top $(1) -f $(2)

# Netlists run on the kit's cell models without their timing blocks.
SIM_NETLIST_OPTS  = -nospecify

# Elaboration only, for checks of parameters
SIM_ELAB          = $(SIM_EXE) elab
