# =============================================================================
# lp.mk : revision C, revision B laid out again for power
# =============================================================================
# Revision C is revision B's design with a clock gate in front of every SRAM,
# from the patch in eco/lp applied to a copy of the RTL. Both levels are laid
# out again in a folder of their own, with revision B's spare groups, decap,
# pins and bank budgets. The released implementations are untouched by it.
#
#   make lp-src              the patched copy of the RTL
#   make lp-TARGET           any target of the base's flow for revision C
#   make signoff-lp          both levels signed off, with the own checks
#   make lp-power-report     power by class and unit against revision B

LP               = lp
LP_BUILD         = $(BUILD)/$(LP)
LP_SRC           = $(LP_BUILD)/src
LP_RTL_PATCH     = eco/$(LP)/rtl.patch

# =============================================================================
# Patched copy
# =============================================================================
# The testbench is the locked one, copied as it is.

LP_SRC_VARS = ECO_SRC=$(LP_SRC) ECO_RTL_PATCH=$(LP_RTL_PATCH) ECO_TB_PATCH=

.PHONY: lp-src
lp-src:
	@$(MAKE) --no-print-directory $(LP_SRC_VARS) eco-src

# =============================================================================
# Revision C's make
# =============================================================================
# Revision B's settings, pins and budgets, with revision C's folder, sources,
# clock tree script and sign-off configurations. Own checks write into
# folders of their own.

LP_BANK_RTL = $$($(PYTHON) flow/rtl_files.py --top $(BANK) $(LP_SRC)/rtl/*.sv)
LP_TOP_RTL  = $$($(PYTHON) flow/rtl_files.py --top $(TOP) --box $(BANK) $(LP_SRC)/rtl/*.sv)

LP_VARS = BUILD=$(LP_BUILD) TOP_PIN_DEF=$(REVB_PIN_DEF) BANK_PIN_DEF=$(REVB_BANK_PIN_DEF) BANK_SDC=$(REVB_BANK_SDC) \
          BANK_CONFIG=signoff/$(BANK)_$(LP).toml TOP_CONFIG=signoff/$(TOP)_$(LP).toml \
          BANK_RUN_DIR=$(BUILD)/signoff/$(BANK)_$(LP) TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_$(LP) \
          BANK_PLACE_START=$(LP_BUILD)/$(BANK)/2_4_spares.odb TOP_PLACE_START=$(LP_BUILD)/$(TOP)/2_spares.odb \
          BANK_FILL_CELLS="$(REVB_FILL_CELLS)" TOP_FILL_CELLS="$(REVB_FILL_CELLS)" \
          TILE_SPARES='^spare_g[0-9]+_' $(REVB_SETTINGS) CTS_SCRIPT=flow/$(LP)/cts.tcl \
          XCHECK_DESIGN=$(LP_SRC)/design.json LP_BUILD=$(LP_BUILD) \
          TOP_BUDGET=1 TOP_FINAL_START=$(LP_BUILD)/$(TOP)/5_5_budget_min.odb

# Every make of revision C's folder names revision C's RTL, or it would
# rebuild the layouts from the base's
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS) BANK_RTL="$(LP_BANK_RTL)" TOP_RTL="$(LP_TOP_RTL)"

lp-%: lp-src $(REVB_BASE_PINS) FORCE
	@$(LP_MAKE) $*

# =============================================================================
# The flow's power estimate of a stage
# =============================================================================
# make lp-bank-power-STAGE or lp-top-power-STAGE (revb-... for revision B).
# Inputs toggle at the default rate and each SRAM's chip enable as the
# sustained workload drove revision B's at sign-off (transitions a cycle,
# duty). The locked macro estimates are not in it, nor the banks' power in
# the top's.

LP_SRAM_ACTIVITY = fakeram_256x128 0.359 0.311 fakeram7_64x256 0.0012 0.079
lp_power_env     = POWER_REPORT=$(ROOT)/$@ POWER_SRAM_ACTIVITY="$(LP_SRAM_ACTIVITY)" \
                   POWER_STAGE=$(if $(filter 5_% 6_%,$(1)),route,place) POWER_PROPAGATED=$(if $(filter 4_% 5_% 6_%,$(1)),1,0)

$(BANK_DIR)/%.power.rpt: $(BANK_DIR)/%.odb flow/lp/power.tcl
	$(call run_stage,$*_power,env $(BANK_ENV) IN_DB=$(ROOT)/$< $(call lp_power_env,$*) $(PIN_CPUS) $(PNR_CMD) flow/lp/power.tcl)
	@grep -E '^(Sequential|Combinational|Clock|Macro|Total)' $@ | head -5

$(TOP_DIR)/%.power.rpt: $(TOP_DIR)/%.odb flow/lp/power.tcl
	$(call run_stage,$*_power,env $(TOP_LATE_ENV) IN_DB=$(ROOT)/$< $(call lp_power_env,$*) $(PIN_CPUS) $(PNR_CMD) flow/lp/power.tcl)
	@grep -E '^(Sequential|Combinational|Clock|Macro|Total)' $@ | head -5

.PRECIOUS: $(BANK_DIR)/%.power.rpt $(TOP_DIR)/%.power.rpt
bank-power-%: $(BANK_DIR)/%.power.rpt ;
top-power-%: $(TOP_DIR)/%.power.rpt ;

# =============================================================================
# Own checks that read the RTL
# =============================================================================
# The base's latency and trace checks, run on the patched copy. Revision C
# keeps the base's function, so the traces compare with the base's
# loop-closure reference.

LP_OWN_DIR = $(LP_BUILD)/own

.PHONY: lp-latency lp-traces
lp-latency: lp-src
	@$(MAKE) --no-print-directory eco-latency ECO_SOURCE_DIR=$(LP_SRC) ECO_OWN_DIR=$(LP_OWN_DIR)

lp-traces: lp-src
	@$(MAKE) --no-print-directory traces TRACE_DESIGN=$(LP_SRC)/design.json \
	    TRACE_MODELS="$(patsubst sim/%,$(LP_SRC)/sim/%,$(TRACE_MODELS))" TRACE_DIR=$(LP_BUILD)/traces

# =============================================================================
# Sign-off and hand-off of revision C
# =============================================================================
# Revision B's own checks, in revision C's make: the base's, the boundary
# check against revision B's bank budgets, the spare check, the proof of the
# placed bank with its spares and the decap figures. The latency check runs
# on the patched copy in place of the base's.

LP_HANDOFF_VARS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FOLDER_base=$(LP) HANDOFF_LVS=1
LP_OWN_CHECKS   = signoff-top ir-sum scan-check xcheck flat-timing tile-cells top-check top-check-routed \
                  boundary-check budget-fault spare-check equivalence revb-lvs-netlists decap-figures

.PHONY: signoff-lp handoff-lp lp-dropin lp-dropin-fault
signoff-lp: lp-src $(REVB_BASE_PINS)
	@$(LP_MAKE) $(LP_OWN_CHECKS)
	@$(MAKE) --no-print-directory lp-latency lp-traces
	@$(MAKE) --no-print-directory lp-power-report

handoff-lp: lp-src $(REVB_BASE_PINS)
	@$(LP_MAKE) $(LP_HANDOFF_VARS) \
	    revb-lvs-netlists handoff-base

# Both LEFs against revision B's: the same outline and pins
LP_DROPIN_VARS      = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(REVB)/$(TOP)/$(TOP).lef \
                      DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(LP)/$(TOP)/$(TOP).lef DROPIN_DIR=$(BUILD)/dropin-$(LP)
LP_BANK_DROPIN_VARS = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(REVB)/$(BANK)/$(BANK).lef \
                      DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(LP)/$(BANK)/$(BANK).lef DROPIN_MACRO=$(BANK) \
                      DROPIN_DIR=$(BUILD)/dropin-$(LP)-bank DROPIN_FAULT_PIN='in_data[0]' DROPIN_ARGS=--rectangular

# Both levels in one recipe, one make after the other, after revision C's
# sign-off, since two makes on revision C's folder at once would race on its
# stage files
lp-dropin: signoff-lp
	@for lef in $(HANDOFF_DIR)/$(REVB)/$(TOP)/$(TOP).lef $(HANDOFF_DIR)/$(REVB)/$(BANK)/$(BANK).lef; do \
	    test -s $$lef || { echo "lp: no revision B LEF $$lef (make handoff-revb writes it)"; exit 1; }; done
	@$(LP_MAKE) $(LP_HANDOFF_VARS) $(LP_DROPIN_VARS) dropin-check
	@$(LP_MAKE) $(LP_HANDOFF_VARS) $(LP_BANK_DROPIN_VARS) dropin-check

lp-dropin-fault: lp-src
	@$(LP_MAKE) $(LP_HANDOFF_VARS) $(LP_DROPIN_VARS) dropin-check-fault
	@$(LP_MAKE) $(LP_HANDOFF_VARS) $(LP_BANK_DROPIN_VARS) dropin-check-fault

# Revision C's clock tree stage must fail on revision B's placed bank, whose
# SRAMs are on the clock net
LP_CTS_FAULT_DIR = $(LP_BUILD)/cts_fault

.PHONY: lp-cts-fault
lp-cts-fault: $(REVB_BUILD)/$(BANK)/3_2_place.odb
	@mkdir -p $(LP_CTS_FAULT_DIR)
	@if env $(BANK_ENV) $(BANK_CTS_ENV) SDC_FILE=$(ROOT)/$(REVB_BANK_SDC) RESULTS_DIR=$(ROOT)/$(LP_CTS_FAULT_DIR) \
	    REPORTS_DIR=$(ROOT)/$(LP_CTS_FAULT_DIR) IN_DB=$(ROOT)/$< OUT_DB=$(ROOT)/$(LP_CTS_FAULT_DIR)/4_cts.odb \
	    OUT_DEF=$(ROOT)/$(LP_CTS_FAULT_DIR)/4_cts.def $(PIN_CPUS) $(PNR_CMD) flow/$(LP)/cts.tcl \
	    > $(LP_CTS_FAULT_DIR)/cts.log 2>&1; then \
	    echo "lp-cts-fault: the stage passed revision B's ungated SRAMs"; exit 1; fi
	@grep -m1 'not behind a clock gate' $(LP_CTS_FAULT_DIR)/cts.log
	@echo "lp-cts-fault: the stage refused the ungated SRAMs, as it must"

# Revision C's makes never run beside revision B's, whose hand-off LEFs the
# drop-in check reads
ifneq ($(SIGNOFF_TOPS_IN_ORDER),)
signoff-lp: | signoff-revb revb-dropin
endif
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff-lp: | handoff-revb
endif

signoff: signoff-lp lp-dropin
handoff: handoff-lp

# =============================================================================
# Power by class and unit
# =============================================================================
# Sign-off's figures and per-instance power of both levels of revision C
# against revision B's. The table fails when a report that it reads is
# missing.

LP_POWER_SCRIPT = flow/lp/power_table.py
LP_POWER_DIR    = $(LP_BUILD)/power
LP_POWER_RUNS   = revb=$(BUILD)/signoff/$(BANK)_$(REVB),$(BUILD)/signoff/$(TOP)_$(REVB) \
                  lp=$(BUILD)/signoff/$(BANK)_$(LP),$(BUILD)/signoff/$(TOP)_$(LP)

.PHONY: lp-power-report lp-power-report-fault
lp-power-report: $(LP_POWER_SCRIPT)
	@mkdir -p $(LP_POWER_DIR)
	$(PYTHON) $(LP_POWER_SCRIPT) $(addprefix --run ,$(LP_POWER_RUNS)) --out $(LP_POWER_DIR)/power.rst
	@cat $(LP_POWER_DIR)/power.rst

lp-power-report-fault: $(LP_POWER_SCRIPT)
	@mkdir -p $(LP_POWER_DIR)/fault
	@if $(PYTHON) $(LP_POWER_SCRIPT) --run revb=$(BUILD)/signoff/$(BANK)_$(REVB),$(LP_POWER_DIR)/fault/missing \
	    --out $(LP_POWER_DIR)/fault/power.rst; then \
	    echo "lp-power-report-fault: the table was written without the top's report"; exit 1; fi
	@echo "lp-power-report-fault: the missing report failed the table, as it must"

# =============================================================================
# CI of revision C
# =============================================================================
# Sign-off's lock, design and bench checks of both configurations on the
# patched copy, and the bank through placement with its spares, the spare
# check of the placed bank, its proof against revision C's RTL and sign-off's
# early check.

LP_CI_CHECKS ?= lock,design,bench

.PHONY: ci-lp
ci-lp: lp-src $(REVB_BASE_PINS)
	$(SIGNOFF) run signoff/$(BANK)_$(LP).toml --only $(LP_CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/$(BANK)_$(LP)
	$(SIGNOFF) run signoff/$(TOP)_$(LP).toml --only $(LP_CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/$(TOP)_$(LP)
	@$(LP_MAKE) \
	    bank-early spare-check-placed equivalence

ci-checks: ci-lp

# =============================================================================
# Pictures of revision C's routed levels
# =============================================================================

.PHONY: lp-image
lp-image: lp-src $(REVB_BASE_PINS)
	$(LP_MAKE) \
	    $(LP_BUILD)/$(TOP)/obf_routed.png
	$(LP_MAKE) bank-picture DB=6_final
	@mkdir -p doc/images
	convert $(LP_BUILD)/$(BANK)/reports/6_final.png -resize 900x -colors 64 -strip PNG8:doc/images/obf_bank_lp_routed.png
	cp $(LP_BUILD)/$(TOP)/obf_routed.png doc/images/obf_lp_routed.png
