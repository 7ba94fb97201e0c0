# =============================================================================
# revb1.mk : revision B1, a metal-only change of revision B's top
# =============================================================================
# Revision B1 adds STATUS bit DRAIN_DONE to revision B in wires and vias
# alone, on the spare cells that revision B placed. Its RTL and testbench are
# revision B's with the patches in eco/revb1 applied to a copy, and its top
# starts from revision B's routed top, which stays as it is. The bank is
# revision B's, byte for byte.
#
#   make revb1-src           the patched copy of the RTL and testbench
#   make revb1-layout        the changed top to GDS, netlists and views
#   make signoff-revb1       the changed top signed off, with the own checks

REVB1             = revb1
REVB1_BUILD       = $(BUILD)/$(REVB1)
REVB1_SRC         = $(REVB1_BUILD)/src
REVB1_RTL_PATCH   = eco/$(REVB1)/rtl.patch
REVB1_TB_PATCH    = $(wildcard eco/$(REVB1)/tb.patch)

# =============================================================================
# Patched copy
# =============================================================================

REVB1_SRC_VARS = ECO_SRC=$(REVB1_SRC) ECO_RTL_PATCH=$(REVB1_RTL_PATCH) ECO_TB_PATCH="$(REVB1_TB_PATCH)"

.PHONY: revb1-src
revb1-src:
	@$(MAKE) --no-print-directory $(REVB1_SRC_VARS) eco-src

# =============================================================================
# Revision B1's make
# =============================================================================
# Revision B's variables with the changed top's folder, sources, final stage
# start and sign-off configuration. The bank stays revision B's, read where
# revision B's make wrote it. Own checks write into folders of their own.

REVB1_TOP_DIR     = $(REVB1_BUILD)/$(TOP)
REVB1_START       = $(REVB_BUILD)/$(TOP)/6_final.odb
REVB1_CONNECTIONS = flow/$(REVB1)/connections.txt
REVB1_TOP_RTL     = $$($(PYTHON) flow/rtl_files.py --top $(TOP) --box $(BANK) $(REVB1_SRC)/rtl/*.sv)

REVB1_VARS = $(REVB_VARS) REVB_BUILD=$(REVB_BUILD) REVB1_BUILD=$(REVB1_BUILD) TOP_DIR=$(REVB1_TOP_DIR) \
             TOP_FINAL_START=$(REVB1_TOP_DIR)/6_1_eco.odb TOP_CONFIG=signoff/$(TOP)_$(REVB1).toml \
             TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_$(REVB1) FLAT_DIR=$(REVB1_BUILD)/flat SCAN_DIR=$(REVB1_BUILD)/scan \
             XCHECK_DIR=$(REVB1_BUILD)/xcheck XCHECK_DESIGN=$(REVB1_SRC)/design.json BOUNDARY_DIR=$(REVB1_BUILD)/boundary \
             TILE_CELLS_DIR=$(REVB1_BUILD)/cells SPARES_DIR=$(REVB1_BUILD)/spares MASK_DIR=$(REVB1_BUILD)/mask \
             SCAN_TOP_DB=$(REVB1_TOP_DIR)/6_final.odb SCAN_BANK_DB=$(REVB_BUILD)/$(BANK)/6_final.odb

revb1-%: revb1-src FORCE
	@$(MAKE) --no-print-directory $(REVB1_VARS) TOP_RTL="$(REVB1_TOP_RTL)" $*

# =============================================================================
# Change on revision B's routed top
# =============================================================================
# These rules hold in revision B1's make alone, where the top's folder is
# revision B1's. Revision B's routed top is read and never rebuilt from here.

ifeq ($(TOP_DIR),$(REVB1_TOP_DIR))

# New wires on M2 to M5 in the global route. The detailed router takes every
# layer, since other nets' pins on M6 and M7 need their access points, and
# climbs where a guide is blocked.
REVB1_ECO_LAYERS = ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M5

$(TOP_DIR)/6_1_eco.hash: FORCE
	@test -s $(REVB1_START) || { echo "revb1: no $(REVB1_START) (make revb-top-final builds it)"; exit 1; }
	$(call hash_files,$(REVB1_START) $(REVB1_CONNECTIONS) flow/load.tcl flow/extract.tcl flow/revb1/metal_eco.tcl \
	    $(TOP_SDC) $(TOP_LATE_VIEWS),$(TOP_LATE_SETTINGS) $(REVB1_ECO_LAYERS))

$(TOP_DIR)/6_1_eco.odb: $(TOP_DIR)/6_1_eco.hash
	$(call run_stage,6_1_eco,env $(TOP_LATE_ENV) $(REVB1_ECO_LAYERS) ECO_CONNECTIONS=$(ROOT)/$(REVB1_CONNECTIONS) \
	    IN_DB=$(ROOT)/$(REVB1_START) OUT_DB=$(ROOT)/$@ $(PIN_CPUS) $(PNR_CMD) flow/revb1/metal_eco.tcl)
	@grep '^metal_eco:' $(TOP_DIR)/logs/6_1_eco.log

$(TOP_DIR)/reports/6_1_eco_changes.tsv: $(TOP_DIR)/6_1_eco.odb ;

# Nets whose wires differ from revision B's, which must be the touched ones
$(TOP_DIR)/reports/rerouted_nets.tsv: $(TOP_DIR)/6_final.def flow/revb1/rerouted_nets.py
	$(PYTHON) flow/revb1/rerouted_nets.py --base $(REVB_BUILD)/$(TOP)/6_final.def --changed $< \
	    --touched $(TOP_DIR)/reports/6_1_eco_changes.tsv --report $@

# The comparison must refuse a copy in which an untouched net's first wire
# lies on M7
rerouted-nets-fault: $(TOP_DIR)/6_final.def flow/revb1/rerouted_nets.py tests/cases/def_high_wire.py
	@mkdir -p $(TOP_DIR)/rerouted_fault
	$(PYTHON) tests/cases/def_high_wire.py --def $< --layer M7 --out $(TOP_DIR)/rerouted_fault/moved_wire.def
	@status=0; $(PYTHON) flow/revb1/rerouted_nets.py --base $(REVB_BUILD)/$(TOP)/6_final.def \
	    --changed $(TOP_DIR)/rerouted_fault/moved_wire.def --touched $(TOP_DIR)/reports/6_1_eco_changes.tsv \
	    --report $(TOP_DIR)/rerouted_fault/rerouted_nets.tsv > $(TOP_DIR)/rerouted_fault/check.txt || status=$$?; \
	cat $(TOP_DIR)/rerouted_fault/check.txt; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL untouched nets rerouted' $(TOP_DIR)/rerouted_fault/check.txt; then \
	    echo "rerouted-nets-fault: the moved wire was not found (exit $$status)"; exit 1; fi
	@echo "rerouted-nets-fault: the untouched net's moved wire was refused, as it must be"

.PHONY: metal-eco metal-eco-layout metal-eco-signoff metal-eco-own rerouted-nets-fault
metal-eco: $(TOP_DIR)/6_1_eco.odb
metal-eco-layout: $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.lvs.v $(TOP_VIEW_DIR)/$(TOP).lef \
                  $(TOP_DIR)/reports/rerouted_nets.tsv

# =============================================================================
# Sign-off and own checks of revision B1
# =============================================================================
# The top alone: the bank is revision B's, signed off by revision B's make,
# whose run the level check and the summed drop read.

metal-eco-signoff: metal-eco-layout
	$(TOP_SLOT) $(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_RUN_DIR)

metal-eco-ir-sum: metal-eco-signoff
	$(PYTHON) tests/ir/ir_sum.py --limit 3.0 $(BANK_RUN_DIR)/report.json $(TOP_RUN_DIR)/report.json

metal-eco-latency:
	@$(MAKE) --no-print-directory eco-latency ECO_SOURCE_DIR=$(REVB1_SRC) ECO_OWN_DIR=$(REVB1_BUILD)/own

MASK_BASE_GDS    = $(REVB_BUILD)/$(TOP)/6_final.gds
MASK_CHANGED_GDS = $(TOP_DIR)/6_final.gds
MASK_LAYERS      = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
SPARES_CHANGES   = $(TOP_DIR)/reports/6_1_eco_changes.tsv

.NOTPARALLEL: metal-eco-own
metal-eco-own: metal-eco-layout metal-eco-ir-sum metal-eco-latency flat-timing scan-check xcheck tile-cells boundary-check \
               spare-check-changed mask-check

endif

# =============================================================================
# Targets of the main make
# =============================================================================
# Revision B1 starts from revision B's routed top, so in make signoff it runs
# after revision B's sign-off, whose bank run it reads.

# Register-block taps found by function in revision B's routed netlist, and
# the slack of each tap there, before the change
.PHONY: revb1-find-taps revb1-taps
revb1-find-taps:
	$(PYTHON) flow/revb1/find_taps.py --netlist $(REVB_BUILD)/$(TOP)/6_final.v --liberty $(LIB_DIR)

revb1-taps:
	@$(MAKE) --no-print-directory revb-top-run SCRIPT=flow/revb1/tap_slack.tcl \
	    ECO_CONNECTIONS=$(ROOT)/$(REVB1_CONNECTIONS) | grep '^tap '

.PHONY: signoff-revb1 handoff-revb1 revb1-dropin revb1-dropin-fault ci-revb1
signoff-revb1: revb1-src
	@$(MAKE) --no-print-directory $(REVB1_VARS) TOP_RTL="$(REVB1_TOP_RTL)" metal-eco-signoff metal-eco-own

# Revision B1's makes read revision B's bank stages, so none of them runs
# beside one of revision B's: in make signoff they follow revision B's
# sign-off and drop-in check, and in make handoff revision B's hand-off.
ifneq ($(SIGNOFF_TOPS_IN_ORDER),)
signoff-revb1: | signoff-revb revb-dropin
handoff-revb1: | signoff-revb1
endif
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff-revb1: | handoff-revb
endif

# The top's hand-off views, its change list and its list of changed masks.
# Its bank is revision B's, whose hand-off holds it.
REVB1_HANDOFF     = $(HANDOFF_DIR)/$(REVB1)/$(TOP)
REVB1_HANDOFF_VARS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FOLDER_base=$(REVB1) HANDOFF_LVS=1

handoff-revb1: revb1-src
	@$(MAKE) --no-print-directory $(REVB1_VARS) $(REVB1_HANDOFF_VARS) TOP_RTL="$(REVB1_TOP_RTL)" \
	    metal-eco-layout mask-check $(REVB1_HANDOFF)/manifest.txt
	cp $(REVB1_TOP_DIR)/reports/6_1_eco_changes.tsv $(REVB1_HANDOFF)/$(TOP)_changes.tsv
	cp $(REVB1_BUILD)/mask/masks.txt $(REVB1_HANDOFF)/$(TOP)_masks.txt

# The changed top's LEF against revision B's: the same outline and pins
REVB1_DROPIN_VARS = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(REVB)/$(TOP)/$(TOP).lef \
                    DROPIN_GRADE_LEF=$(REVB1_HANDOFF)/$(TOP).lef DROPIN_DIR=$(BUILD)/dropin-$(REVB1)

revb1-dropin: handoff-revb1
	@test -s $(HANDOFF_DIR)/$(REVB)/$(TOP)/$(TOP).lef || { echo "revb1: no revision B LEF (make handoff-revb writes it)"; exit 1; }
	@$(MAKE) --no-print-directory $(REVB1_DROPIN_VARS) dropin-check

revb1-dropin-fault: handoff-revb1
	@$(MAKE) --no-print-directory $(REVB1_DROPIN_VARS) dropin-check-fault


signoff: signoff-revb1 revb1-dropin
handoff: handoff-revb1

# Sign-off's function checks of the changed top on the patched copy
REVB1_CI_CHECKS ?= lock,design,bench

ci-revb1: revb1-src
	$(SIGNOFF) run signoff/$(TOP)_$(REVB1).toml --only $(REVB1_CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/$(TOP)_$(REVB1)

ci-checks: ci-revb1

# The reset check must fail on the patched RTL with DRAIN_DONE's reset taken
# out, since STATUS is read before any command
REVB1_XCHECK_FAULT = $(REVB1_BUILD)/xcheck_fault/obf_registers.sv

.PHONY: revb1-xcheck-fault
revb1-xcheck-fault: revb1-src
	@mkdir -p $(dir $(REVB1_XCHECK_FAULT))
	@sed "/^\s*drain_done_q\s*<= 1'b0;/d" $(REVB1_SRC)/rtl/obf_registers.sv > $(REVB1_XCHECK_FAULT)
	@! cmp -s $(REVB1_SRC)/rtl/obf_registers.sv $(REVB1_XCHECK_FAULT) || { echo "revb1-xcheck-fault: no reset to remove"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck-no-reset XCHECK_DESIGN=$(REVB1_SRC)/design.json \
	    XCHECK_DIR=$(REVB1_BUILD)/xcheck_fault XCHECK_FAULT_FILE=$(REVB1_XCHECK_FAULT) \
	    XCHECK_FAULT_RTL=$(REVB1_SRC)/rtl/obf_registers.sv \
	    > $(REVB1_BUILD)/xcheck_fault/make.log 2>&1; then \
	    cat $(REVB1_BUILD)/xcheck_fault/make.log; echo "revb1-xcheck-fault: the check passed without DRAIN_DONE's reset"; exit 1; fi
	@grep "^xcheck: apb_prdata unknown" $(REVB1_BUILD)/xcheck_fault/no_reset/sim.log
	@echo "revb1-xcheck-fault: the check failed on DRAIN_DONE's missing reset"

# The bench must fail on each copy of the patched RTL with a fault that
# BOUND_ERROR and DRAIN_DONE share. Each copy gets its own sign-off
# configuration, which differs from revision B1's in the design line alone.
REVB1_SHARED_FAULTS    = $(wildcard tests/cases/revb1_shared_fault_*.patch)
REVB1_SHARED_FAULT_DIR = $(REVB1_BUILD)/shared_fault

.PHONY: revb1-shared-fault
revb1-shared-fault: revb1-src
	@test -n "$(REVB1_SHARED_FAULTS)" || { echo "revb1-shared-fault: no fault patches"; exit 1; }
	@for patch in $(REVB1_SHARED_FAULTS); do \
	    name=$$(basename $$patch .patch); copy=$(REVB1_SHARED_FAULT_DIR)/$$name; status=0; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(REVB1_SRC)/rtl $(REVB1_SRC)/tb $(REVB1_SRC)/sim $$copy/ || exit 1; \
	    $(call eco_apply,$$patch,$$copy,rtl); \
	    $(ECO_DESCRIBE) design.json $$copy/design.json $$copy || exit 1; \
	    sed "s|^design = .*|design = \"$$copy/design.json\"|" signoff/$(TOP)_$(REVB1).toml > $$copy/signoff.toml; \
	    $(SIGNOFF) run $$copy/signoff.toml --only bench -j $(THREADS) --out $$copy/run > $$copy/signoff.log 2>&1 || status=$$?; \
	    grep '^\(PASS\|FAIL\)  bench' $$copy/signoff.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL  bench' $$copy/signoff.log; then \
	        echo "revb1-shared-fault: the bench passed $$name or did not run (exit $$status)"; exit 1; fi; \
	    failed=$$(grep -l 'BENCH FAIL' $$copy/run/bench/run.*.log); \
	    test -n "$$failed" || { echo "revb1-shared-fault: no run of $$name failed its own checks"; exit 1; }; \
	    for log in $$failed; do echo "  $$name, $$(basename $$log .log): $$(grep -m 1 '^ERROR' $$log)"; done; \
	done
	@echo "revb1-shared-fault: the bench failed on every shared fault, as it must"

# =============================================================================
# Picture of the change
# =============================================================================
# The whole top and the changed area side by side, cut to 1,400 pixels and
# 64 colours

REVB1_IMAGE = $(REVB1_TOP_DIR)/change.png

$(REVB1_IMAGE): $(REVB1_TOP_DIR)/6_final.def $(REVB1_TOP_DIR)/reports/rerouted_nets.tsv flow/revb1/eco_image.tcl
	$(call run_stage,change_image,env $(KIT_ENV) MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(REVB_BUILD)/$(BANK)/final/$(BANK).lef)" \
	    IN_DEF=$(ROOT)/$< CHANGES=$(ROOT)/$(REVB1_TOP_DIR)/reports/6_1_eco_changes.tsv \
	    REROUTED=$(ROOT)/$(REVB1_TOP_DIR)/reports/rerouted_nets.tsv OUT_IMAGE=$(ROOT)/$@.top.png \
	    OUT_ZOOM=$(ROOT)/$@.zoom.png QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -no_splash -exit \
	    flow/revb1/eco_image.tcl)
	@grep '^image:' $(@D)/logs/change_image.log
	convert $@.top.png $@.zoom.png -resize x700 +append -resize 1400x -colors 64 -strip PNG8:$@

.PHONY: revb1-image
revb1-image: $(REVB1_IMAGE)
	@mkdir -p doc/images
	cp $< doc/images/obf_revb1_change.png
