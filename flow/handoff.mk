# =============================================================================
# handoff.mk : hand-off views of both levels and revisions
# =============================================================================

HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift

# =============================================================================
# Inputs of each revision
# =============================================================================
# A revision is a routed bank folder (6_final.*, final/ views) and a routed
# top folder. The change order keeps the base top's layout frozen, so its top
# folder is the base one and only the bank differs.

HANDOFF_BANK_base ?= $(BANK_DIR)
HANDOFF_TOP_base  ?= $(TOP_DIR)
HANDOFF_BANK_eco  ?= $(BUILD)/eco/obf_bank
HANDOFF_TOP_eco   ?= $(TOP_DIR)

# The change order's bank comes from its ECO stage. A file of it that no rule
# makes and that is missing stops the hand-off by name.
ifneq ($(HANDOFF_BANK_eco),$(BANK_DIR))
$(HANDOFF_BANK_eco)/%:
	@echo "handoff: $@ is missing (the change-order bank comes from its ECO stage)"; exit 1
endif

# Constraints of each revision's bank: a speed grade's change order has its
# own (flow/grade.mk); elsewhere they are the level's.
HANDOFF_BANK_SDC_base ?= $(BANK_SDC)
HANDOFF_BANK_SDC_eco  ?= $(ECO_BANK_SDC)

# Folder of each revision. A speed grade is built as the base revision of a
# make of its own and names its folder (flow/grade.mk).
HANDOFF_FOLDER_base ?= base
HANDOFF_FOLDER_eco  ?= eco

# Files of a level, each named after the level. A revision with decap cells
# and spares adds the netlist that LVS compares and the list of its spare
# cells (HANDOFF_LVS).
HANDOFF_LVS ?=
handoff_files = $(1).gds $(1).lef $(1).v $(if $(HANDOFF_LVS),$(1).lvs.v $(1)_spares.txt) \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# $(call handoff_run,LOG,COMMAND)
define handoff_run
	@mkdir -p $(dir $(1)) $(@D)
	@echo "run: $(1)"
	@if ! ( cd $(ROOT) && $(2) ) > $(1) 2>&1; then tail -n 30 $(1); echo "failed: $(1)"; exit 1; fi
endef

# Sessions keep their reports in the hand-off's own work folder
handoff_session = THREADS=$(HANDOFF_THREADS) RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports

# The top with a revision's bank views: $(call handoff_top_env,BANK_FOLDER,WORK_FOLDER)
handoff_top_env = $(TOP_ENV) $(call handoff_session,$(2)) BANK_MASTER=$(BANK) SRAM_MASTER=$(TOP_SRAM) \
                  MACRO_LIB_FILES="$(TOP_MACRO_LIB)" \
                  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(abspath $(1))/final/$(BANK)_slow.lib" \
                  TYP_LIB_FILES="$(TYP_LIB_FILES) $(abspath $(1))/final/$(BANK)_typ.lib" \
                  FAST_LIB_FILES="$(FAST_LIB_FILES) $(abspath $(1))/final/$(BANK)_fast.lib" $(TOP_LAYER_ENV)

# =============================================================================
# Bank partition of a revision
# =============================================================================
# GDS, netlist, LEF and timing views are the routed bank's own. The SPEF is
# one extraction with the kit's rules, which hold a single model, copied under
# each corner's name. Each mode's SDC is written by the timer after reading
# the constraints in that mode on the routed bank.

define handoff_bank
$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).gds: $(HANDOFF_BANK_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).v: $(HANDOFF_BANK_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).lvs.v: $(HANDOFF_BANK_$(1))/6_final.lvs.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK)_spares.txt: $(HANDOFF_BANK_$(1))/6_final.def flow/revb/spare_list.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/revb/spare_list.py --def $$< --out $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).lef: $(HANDOFF_BANK_$(1))/final/$(BANK).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK)_%.lib: $(HANDOFF_BANK_$(1))/final/$(BANK)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).spef: $(HANDOFF_BANK_$(1))/6_final.odb flow/handoff/spef.tcl flow/load.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)/logs/spef.log,env $$(BANK_ENV) $$(call handoff_session,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)) \
	    CORNERS="$$(HANDOFF_CORNERS)" IN_DB=$$(abspath $$<) OUT_SPEF=$$(abspath $$@) \
	    OUT_ARRIVAL=$$(abspath $$(@D))/clock_arrival.txt $$(PIN_CPUS) $$(PNR_CMD) flow/handoff/spef.tcl)
	@cat $$(@D)/clock_arrival.txt

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/$(BANK)_%.sdc: $(HANDOFF_BANK_$(1))/6_final.odb $(HANDOFF_BANK_SDC_$(1)) flow/handoff/sdc.tcl flow/load.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)/logs/sdc_$$*.log,env $$(BANK_ENV) $$(call handoff_session,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(BANK)) \
	    SDC_FILE=$(ROOT)/$(HANDOFF_BANK_SDC_$(1)) SIGNOFF_MODE=$$* CORNERS="$$(HANDOFF_CORNERS)" IN_DB=$$(abspath $$<) OUT_SDC=$$(abspath $$@) \
	    $$(PIN_CPUS) $$(PNR_CMD) flow/handoff/sdc.tcl)

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(BANK)/,$(call handoff_files,$(BANK))) flow/handoff/manifest.py
	$$(PYTHON) flow/handoff/manifest.py --dir $$(@D) --files $$(call handoff_files,$(BANK)) --out $$@
endef

# =============================================================================
# Top of a revision
# =============================================================================
# Timing views, one corner a session, from the routed top with the revision's
# bank views and from constraints without the port driver. The LEF from the
# slow session is cut to the L outline of the routed DEF. The GDS is the top's
# own layout with the revision's bank layout merged into each bank cell.

define handoff_top
$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/abstract.sdc: $(TOP_SDC) constraints/$(TOP).sdc
	@mkdir -p $$(@D)
	$$(call abstract_sdc,$$<,$$@)

$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_%.lib: $(HANDOFF_TOP_$(1))/6_final.odb $(HANDOFF_BANK_$(1))/final/$(BANK)_%.lib \
        $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/abstract.sdc flow/abstract.tcl flow/extract.tcl flow/load.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/logs/views_$$*.log,env $$(call handoff_top_env,$(HANDOFF_BANK_$(1)),$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)) \
	    CORNERS=$$* SDC_FILE=$$(abspath $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/abstract.sdc) CLOCK_TREE_BUILT=1 \
	    IN_DB=$$(abspath $$<) OUT_LIB=$$(abspath $$@) \
	    $$(if $$(filter slow,$$*),OUT_LEF=$$(abspath $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_abstract.lef)) \
	    $$(PIN_CPUS) $$(PNR_CMD) flow/abstract.tcl)

$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_abstract.lef: $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_slow.lib ;

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_$(corner).lib)

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).lef: $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_abstract.lef $(HANDOFF_TOP_$(1))/6_final.def \
        flow/obf/lef_outline.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/obf/lef_outline.py --lef $$< --def $(HANDOFF_TOP_$(1))/6_final.def --out $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).gds: $(HANDOFF_TOP_$(1))/6_final.gds $(HANDOFF_BANK_$(1))/6_final.gds flow/obf/merge_gds.py
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/logs/merge.log,$$(PIN_CPUS) $$(KLAYOUT_PYTHON) flow/obf/merge_gds.py \
	    --top $(HANDOFF_TOP_$(1))/6_final_top.gds --cell $(TOP) --block $(BANK)=$(HANDOFF_BANK_$(1))/6_final.gds \
	    --library $$(TOP_GDS_CELLS) --out $$@)
	@grep -h '^merge:' $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/logs/merge.log

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).lvs.v: $(HANDOFF_TOP_$(1))/6_final.lvs.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_spares.txt: $(HANDOFF_TOP_$(1))/6_final.def flow/revb/spare_list.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/revb/spare_list.py --def $$< --out $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).v: $(HANDOFF_TOP_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).spef: $(HANDOFF_TOP_$(1))/6_final.odb flow/handoff/spef.tcl flow/load.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/logs/spef.log,env $$(call handoff_top_env,$(HANDOFF_BANK_$(1)),$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)) \
	    CORNERS="$$(HANDOFF_CORNERS)" IN_DB=$$(abspath $$<) OUT_SPEF=$$(abspath $$@) \
	    OUT_ARRIVAL=$$(abspath $$(@D))/clock_arrival.txt $$(PIN_CPUS) $$(PNR_CMD) flow/handoff/spef.tcl)
	@cat $$(@D)/clock_arrival.txt

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP_$(1))/6_final.odb $(TOP_SDC) flow/handoff/sdc.tcl flow/load.tcl \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_$(1))/final/$(BANK)_$(corner).lib)
	$$(call handoff_run,$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)/logs/sdc_$$*.log,env $$(call handoff_top_env,$(HANDOFF_BANK_$(1)),$(HANDOFF_WORK)/$(HANDOFF_FOLDER_$(1))/$(TOP)) \
	    SIGNOFF_MODE=$$* CORNERS="$$(HANDOFF_CORNERS)" IN_DB=$$(abspath $$<) OUT_SDC=$$(abspath $$@) \
	    $$(PIN_CPUS) $$(PNR_CMD) flow/handoff/sdc.tcl)

$(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(HANDOFF_FOLDER_$(1))/$(TOP)/,$(call handoff_files,$(TOP))) flow/handoff/manifest.py
	$$(PYTHON) flow/handoff/manifest.py --dir $$(@D) --files $$(call handoff_files,$(TOP)) --out $$@
endef

$(foreach revision,base eco,$(eval $(call handoff_bank,$(revision))))
$(foreach revision,base eco,$(eval $(call handoff_top,$(revision))))

.PHONY: handoff handoff-base handoff-eco
handoff-base: $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(BANK)/manifest.txt $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/manifest.txt
handoff-eco:  $(HANDOFF_DIR)/$(HANDOFF_FOLDER_eco)/$(BANK)/manifest.txt $(HANDOFF_DIR)/$(HANDOFF_FOLDER_eco)/$(TOP)/manifest.txt
handoff:      handoff-base handoff-eco

# =============================================================================
# Read-back check of the top's LEF
# =============================================================================
# The LEF is read as a macro beside the routed DEF cut to its die area and
# pins. The kit's technology LEF leaves its OVERLAP layer commented out, and
# a reader drops overlap shapes without it, so the check reads a run-time
# copy with that layer restored.

LEFCHECK_DIR       = $(BUILD)/lefcheck
LEF_CHECK_REVISION ?= base
LEF_CHECK_LEF      ?= $(HANDOFF_DIR)/$(LEF_CHECK_REVISION)/$(TOP)/$(TOP).lef
LEF_CHECK_DEF      ?= $(HANDOFF_TOP_$(LEF_CHECK_REVISION))/6_final.def
LEF_CHECK_LAYERS    = M1 M2 M3 M4 M5 M6 M7 M8 M9
LEF_CHECK_OUT       = $(LEFCHECK_DIR)/$(LEF_CHECK_REVISION)
LEF_FAULT_PIN      ?= shrink_ready

$(LEFCHECK_DIR)/tech_overlap.lef: $(TECH_LEF)
	@mkdir -p $(@D)
	sed -e 's/^#\(LAYER OVERLAP\)/\1/' -e 's/^#\(  TYPE OVERLAP ;\)/\1/' -e 's/^#\(END OVERLAP\)/\1/' $< > $@
	@grep -q '^LAYER OVERLAP' $@ || { echo "lef check: $(TECH_LEF) has no OVERLAP layer to restore"; rm -f $@; exit 1; }

# The DEF's header to its die area, and its pins: all that the check compares
$(LEF_CHECK_OUT)/$(TOP)_pins.def: $(LEF_CHECK_DEF)
	@mkdir -p $(@D)
	awk 'keep == 0 { print } /^DIEAREA/ { keep = 1 } /^PINS / { pins = 1 } pins { print } /^END PINS/ { exit } \
	    END { print "END DESIGN" }' $< > $@
	@grep -q '^DIEAREA' $@ && grep -q '^END PINS' $@ || { echo "lef check: no die area or pins in $<"; exit 1; }

# $(call lef_check,LEF,REPORT)
lef_check = env TECH_LEF=$(abspath $(LEFCHECK_DIR)/tech_overlap.lef) CHECK_LEF=$(abspath $(1)) \
            CHECK_DEF=$(abspath $(LEF_CHECK_OUT)/$(TOP)_pins.def) MACRO=$(TOP) CHECK_LAYERS="$(LEF_CHECK_LAYERS)" \
            CHECK_REPORT=$(abspath $(2)) $(PIN_CPUS) $(PNR_CMD) flow/handoff/lef_check.tcl

LEF_CHECK_INPUTS = $(LEF_CHECK_LEF) $(LEFCHECK_DIR)/tech_overlap.lef $(LEF_CHECK_OUT)/$(TOP)_pins.def flow/handoff/lef_check.tcl

.PHONY: top-lef-check top-lef-check-fault
top-lef-check: $(LEF_CHECK_INPUTS)
	@if ! $(call lef_check,$(LEF_CHECK_LEF),$(LEF_CHECK_OUT)/lef_check.rpt) > $(LEF_CHECK_OUT)/lef_check.log 2>&1; then \
	    cat $(LEF_CHECK_OUT)/lef_check.rpt 2>/dev/null || tail -n 20 $(LEF_CHECK_OUT)/lef_check.log; \
	    echo "top-lef-check: $(LEF_CHECK_LEF) fails (log $(LEF_CHECK_OUT)/lef_check.log)"; exit 1; fi
	@cat $(LEF_CHECK_OUT)/lef_check.rpt
	@for check in outline notch cover pins; do grep -q "^PASS $$check:" $(LEF_CHECK_OUT)/lef_check.rpt || \
	    { echo "top-lef-check: no result for $$check"; exit 1; }; done

# The check must fail on a LEF with one obstruction moved into the notch and
# on one with a pin left out.
top-lef-check-fault: $(LEF_CHECK_INPUTS) tests/cases/lef_fault.py
	@for fault in notch:notch pin:pins; do \
	    kind=$${fault%%:*}; check=$${fault##*:}; \
	    $(PYTHON) tests/cases/lef_fault.py --lef $(LEF_CHECK_LEF) --def $(LEF_CHECK_DEF) --fault $$kind \
	        --pin $(LEF_FAULT_PIN) --out $(LEF_CHECK_OUT)/fault_$$kind.lef || exit 1; \
	    if $(call lef_check,$(LEF_CHECK_OUT)/fault_$$kind.lef,$(LEF_CHECK_OUT)/fault_$$kind.rpt) \
	        > $(LEF_CHECK_OUT)/fault_$$kind.log 2>&1; then \
	        echo "top-lef-check-fault: the check passed the $$kind fault"; exit 1; fi; \
	    grep -q "^FAIL $$check:" $(LEF_CHECK_OUT)/fault_$$kind.rpt || \
	        { echo "top-lef-check-fault: no $$check finding (log $(LEF_CHECK_OUT)/fault_$$kind.log)"; exit 1; }; \
	    grep "^FAIL" $(LEF_CHECK_OUT)/fault_$$kind.rpt; \
	done
	@echo "top-lef-check-fault: the check failed on both faulty LEFs, as it must"
