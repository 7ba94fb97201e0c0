# =============================================================================
# spares.mk : spare groups, reach, ties and scan of both levels
# =============================================================================

SPARES_DIR       ?= $(BUILD)/spares
SPARES_FAULT_DIR ?= $(SPARES_DIR)/fault
SPARES_SCRIPT     = tests/spares/check_spares.py
SPARES_REACH_UM  ?= 20
SPARES_MAX_CHAIN ?= 600
SPARES_TIMEOUT   ?= 300

SPARES_CHECK = timeout $(SPARES_TIMEOUT) $(PYTHON) $(SPARES_SCRIPT) \
               --reach-um $(SPARES_REACH_UM) --max-chain $(SPARES_MAX_CHAIN) --clock clk --scan-enable scan_en

SPARES_BANK_ARGS = --lef $(TECH_LEF) $(SC_LEFS) $(BANK_MACRO_LEF) --spare-report $(BANK_DIR)/reports/2_4_spares.txt
SPARES_TOP_ARGS  = --lef $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(BANK_DIR)/$(BANK).lef \
                   --spare-report $(TOP_DIR)/reports/2_spares.txt --macro-chains $(BANK)=$(SPARES_DIR)/$(BANK).rpt

SPARES_PLACED = $(SPARES_CHECK) $(SPARES_BANK_ARGS) --stage placed

# =============================================================================
# Targets
# =============================================================================

.PHONY: spare-check spare-check-placed spare-check-fault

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
