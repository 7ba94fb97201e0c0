# =============================================================================
# spares.mk : spare groups, reach, ties and scan of both levels
# =============================================================================

SPARES_DIR       ?= $(BUILD)/spares
SPARES_FAULT_DIR ?= $(SPARES_DIR)/fault
SPARES_SCRIPT     = tests/spares/check_spares.py
SPARES_REACH_UM  ?= 20
SPARES_MAX_CHAIN ?= 600
SPARES_TIMEOUT   ?= 300

# A metal-only change of the top: its change list, and the routed top before it
SPARES_CHANGES   ?=
SPARES_BASE_DIR  ?= $(REVB_BUILD)/$(TOP)

SPARES_CHECK = timeout $(SPARES_TIMEOUT) $(PYTHON) $(SPARES_SCRIPT) \
               --reach-um $(SPARES_REACH_UM) --max-chain $(SPARES_MAX_CHAIN) --clock clk --scan-enable scan_en

SPARES_BANK_ARGS = --lef $(TECH_LEF) $(SC_LEFS) $(BANK_MACRO_LEF) --spare-report $(BANK_DIR)/reports/2_4_spares.txt
SPARES_TOP_ARGS  = --lef $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(BANK_DIR)/$(BANK).lef \
                   --spare-report $(TOP_DIR)/reports/2_spares.txt --macro-chains $(BANK)=$(SPARES_DIR)/$(BANK).rpt

SPARES_PLACED = $(SPARES_CHECK) $(SPARES_BANK_ARGS) --stage placed

# =============================================================================
# Targets
# =============================================================================

.PHONY: spare-check spare-check-placed spare-check-fault spare-check-changed spare-check-changed-fault

# The top's chains pass through the banks, so the bank's report goes first
# and gives the top its chain lengths.
spare-check: $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v $(BANK_DIR)/$(BANK).lef \
             $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(SPARES_SCRIPT)
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) $(SPARES_BANK_ARGS) --stage routed --def $(BANK_DIR)/6_final.def --netlist $(BANK_DIR)/6_final.v \
	    | tee $(SPARES_DIR)/$(BANK).rpt
	$(SPARES_CHECK) $(SPARES_TOP_ARGS) --stage routed --def $(TOP_DIR)/6_final.def --netlist $(TOP_DIR)/6_final.v \
	    | tee $(SPARES_DIR)/$(TOP).rpt

# The placed DEF and netlist are written with the placed database
spare-check-placed: $(BANK_DIR)/3_2_place.odb $(SPARES_SCRIPT)
	@mkdir -p $(SPARES_DIR)
	$(SPARES_PLACED) --def $(BANK_DIR)/3_2_place.def --netlist $(BANK_DIR)/3_2_place.v | tee $(SPARES_DIR)/$(BANK)_placed.rpt

# $(call spares_fault,DEF,NETLIST,ITEM,WHAT): the check must fail, and on ITEM
define spares_fault
	@if $(SPARES_PLACED) --def $(1) --netlist $(2) > $(SPARES_FAULT_DIR)/$(3).rpt; then \
	    cat $(SPARES_FAULT_DIR)/$(3).rpt; echo "spare-check-fault: $(4) passed"; exit 1; fi
	@grep -q '^FAIL $(3):' $(SPARES_FAULT_DIR)/$(3).rpt \
	    || { cat $(SPARES_FAULT_DIR)/$(3).rpt; echo "spare-check-fault: $(4) failed, but not on $(3)"; exit 1; }
	@grep '^FAIL' $(SPARES_FAULT_DIR)/$(3).rpt
	@echo "spare-check-fault: the check failed on $(4), as it must"
endef

spare-check-fault: $(BANK_DIR)/3_2_place.odb $(SPARES_SCRIPT) tests/cases/spare_faults.py
	@mkdir -p $(SPARES_FAULT_DIR)
	$(PYTHON) tests/cases/spare_faults.py --def $(BANK_DIR)/3_2_place.def --netlist $(BANK_DIR)/3_2_place.v --out $(SPARES_FAULT_DIR)
	$(call spares_fault,$(SPARES_FAULT_DIR)/group_removed.def,$(SPARES_FAULT_DIR)/group_removed.v,groups,a removed group)
	$(call spares_fault,$(BANK_DIR)/3_2_place.def,$(SPARES_FAULT_DIR)/input_floating.v,ties,a floating input)

# =============================================================================
# Changed top
# =============================================================================
# The top after a metal-only change, against the routed top before it. The
# groups are those placed before the change, so the group count comes from
# the earlier level's report.

SPARES_CHANGED_ARGS = --lef $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(BANK_DIR)/$(BANK).lef \
                      --spare-report $(SPARES_BASE_DIR)/reports/2_spares.txt \
                      --macro-chains $(BANK)=$(SPARES_DIR)/$(BANK).rpt --stage routed \
                      --changes $(SPARES_CHANGES) --base-def $(SPARES_BASE_DIR)/6_final.def

define spares_need_changes
	@test -n "$(SPARES_CHANGES)" || { echo "$@: SPARES_CHANGES names no change list"; exit 1; }
	@test -s $(SPARES_CHANGES) || { echo "$@: no change list $(SPARES_CHANGES)"; exit 1; }
endef

# The bank's chains, which the top's pass through
$(SPARES_DIR)/$(BANK).rpt: $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v $(SPARES_SCRIPT)
	@mkdir -p $(@D)
	$(SPARES_CHECK) $(SPARES_BANK_ARGS) --stage routed --def $(BANK_DIR)/6_final.def --netlist $(BANK_DIR)/6_final.v \
	    > $@ || { cat $@; exit 1; }

spare-check-changed: $(SPARES_DIR)/$(BANK).rpt $(BANK_DIR)/$(BANK).lef $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
                     $(SPARES_SCRIPT)
	$(spares_need_changes)
	$(SPARES_CHECK) $(SPARES_CHANGED_ARGS) --def $(TOP_DIR)/6_final.def --netlist $(TOP_DIR)/6_final.v \
	    | tee $(SPARES_DIR)/$(TOP)_changed.rpt

# One used spare input left on its group's tie net in the changed netlist
# and DEF, with the change list as it is: the check must fail on the
# listed pins.
spare-check-changed-fault: $(SPARES_DIR)/$(BANK).rpt $(BANK_DIR)/$(BANK).lef $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
                           tests/cases/spare_faults.py
	$(spares_need_changes)
	@mkdir -p $(SPARES_FAULT_DIR)
	@rm -f $(SPARES_FAULT_DIR)/tie_left.rpt
	$(PYTHON) tests/cases/spare_faults.py --def $(TOP_DIR)/6_final.def --netlist $(TOP_DIR)/6_final.v \
	    --changes $(SPARES_CHANGES) --out $(SPARES_FAULT_DIR) | tee $(SPARES_FAULT_DIR)/tie_left.txt
	@if $(SPARES_CHECK) $(SPARES_CHANGED_ARGS) --def $(SPARES_FAULT_DIR)/tie_left.def --netlist $(SPARES_FAULT_DIR)/tie_left.v \
	    > $(SPARES_FAULT_DIR)/tie_left.rpt; then \
	    cat $(SPARES_FAULT_DIR)/tie_left.rpt; echo "$@: the input left on its tie passed"; exit 1; fi
	@read -r _ cell pin _ < $(SPARES_FAULT_DIR)/tie_left.txt; \
	grep -q "^FAIL changes/listed:.* $$cell $$pin on " $(SPARES_FAULT_DIR)/tie_left.rpt \
	    || { cat $(SPARES_FAULT_DIR)/tie_left.rpt; echo "$@: the check did not fail on $$cell $$pin in changes/listed"; exit 1; }
	@grep '^FAIL' $(SPARES_FAULT_DIR)/tie_left.rpt
	@rm -f $(SPARES_FAULT_DIR)/tie_left.def $(SPARES_FAULT_DIR)/tie_left.v
	@echo "$@: the check failed on the input left on its tie, as it must"
