# =============================================================================
# budget.mk : bank port budgets met on a routed top
# =============================================================================
# A top whose make sets TOP_BUDGET is held to its bank's budgets by two
# stages between the routed repair and the final stage (flow/budget_eco.tcl):
# the latest side at the slow corner, then the earliest side at the fast
# one, each as the boundary check measures it. The final stage starts from
# the second.

ifneq ($(TOP_BUDGET),)

BUDGET_DIR           = $(BUILD)/budget
BUDGET_MAX_MARGIN_PS = 30
BUDGET_MIN_MARGIN_PS = 5
BUDGET_DELAY_CELL    = BUFx2_ASAP7_75t_R
BUDGET_SETTINGS      = $(BUDGET_MAX_MARGIN_PS) $(BUDGET_MIN_MARGIN_PS) $(BUDGET_DELAY_CELL)

$(BUDGET_DIR)/budgets: $(BANK_CONFIG) tests/boundary/budgets.py
	@mkdir -p $(@D)
	$(PYTHON) tests/boundary/budgets.py --config $(BANK_CONFIG) --out $@

# The bank's own mean clock arrival at the slow and the fast corner
$(BUDGET_DIR)/bank_mean_%: $(BANK_DIR)/6_final.odb tests/boundary/bank_mean.tcl
	@mkdir -p $(@D)
	@env $(BANK_ENV) CORNERS=$* IN_DB=$(abspath $(BANK_DIR)/6_final.odb) IN_SPEF=$(abspath $(BANK_DIR)/6_final.spef) \
	    OUT_REPORT=$(abspath $@) $(PIN_CPUS) $(PNR_CMD) tests/boundary/bank_mean.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; echo "budget: no mean clock arrival of the bank"; exit 1; }
	@grep -q '^bank_mean_ps [0-9.]*$$' $@ || { echo "budget: no mean in $@"; exit 1; }

# $(call budget_stage,STAGE,IN_DB,SIDE,CORNER,MARGIN)
define budget_stage
	$(call run_stage,$(1),env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS=$(4) BUDGET_SIDE=$(3) BUDGET_STAGE=$(1) \
	    BOUNDARY_BUDGETS=$(abspath $(BUDGET_DIR)/budgets) BUDGET_MARGIN_PS=$(5) BUDGET_DELAY_CELL=$(BUDGET_DELAY_CELL) \
	    BOUNDARY_BANK_MEAN_PS=$$(awk '{print $$2}' $(BUDGET_DIR)/bank_mean_$(4)) \
	    IN_DB=$(ROOT)/$(2) OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/budget_eco.tcl)
	@grep '^budget_eco:' $(TOP_DIR)/logs/$(1).log
endef

BUDGET_INPUTS = $(BUDGET_DIR)/budgets $(TOP_LATE_VIEWS) flow/load.tcl flow/extract.tcl flow/budget_eco.tcl $(TOP_SDC)

$(TOP_DIR)/5_4_budget.hash: $(TOP_DIR)/5_3_eco.odb $(BUDGET_DIR)/budgets $(BUDGET_DIR)/bank_mean_slow $(TOP_LATE_VIEWS) FORCE
	$(call hash_files,$< $(BUDGET_DIR)/bank_mean_slow $(BUDGET_INPUTS),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV) $(BUDGET_SETTINGS))

$(TOP_DIR)/5_4_budget.odb: $(TOP_DIR)/5_4_budget.hash
	$(call budget_stage,5_4_budget,$(TOP_DIR)/5_3_eco.odb,max,slow,$(BUDGET_MAX_MARGIN_PS))

$(TOP_DIR)/5_5_budget_min.hash: $(TOP_DIR)/5_4_budget.odb $(BUDGET_DIR)/budgets $(BUDGET_DIR)/bank_mean_fast $(TOP_LATE_VIEWS) FORCE
	$(call hash_files,$< $(BUDGET_DIR)/bank_mean_fast $(BUDGET_INPUTS),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV) $(BUDGET_SETTINGS))

$(TOP_DIR)/5_5_budget_min.odb: $(TOP_DIR)/5_5_budget_min.hash
	$(call budget_stage,5_5_budget_min,$(TOP_DIR)/5_4_budget.odb,min,fast,$(BUDGET_MIN_MARGIN_PS))

# The stage must fail where it is allowed no repair and a pin misses its
# budget (revision C's top misses its latest one before the stage)
.PHONY: budget-fault
budget-fault: $(TOP_DIR)/5_3_eco.odb $(BUDGET_DIR)/budgets $(BUDGET_DIR)/bank_mean_slow
	@mkdir -p $(BUDGET_DIR)/fault
	@status=0; env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS=slow BUDGET_SIDE=max BUDGET_STAGE=fault BUDGET_ROUNDS=0 \
	    REPORTS_DIR=$(ROOT)/$(BUDGET_DIR)/fault BOUNDARY_BUDGETS=$(abspath $(BUDGET_DIR)/budgets) \
	    BUDGET_MARGIN_PS=$(BUDGET_MAX_MARGIN_PS) BUDGET_DELAY_CELL=$(BUDGET_DELAY_CELL) \
	    BOUNDARY_BANK_MEAN_PS=$$(awk '{print $$2}' $(BUDGET_DIR)/bank_mean_slow) IN_DB=$(ROOT)/$(TOP_DIR)/5_3_eco.odb \
	    OUT_DB=$(ROOT)/$(BUDGET_DIR)/fault/fault.odb OUT_DEF=$(ROOT)/$(BUDGET_DIR)/fault/fault.def \
	    $(PIN_CPUS) $(PNR_CMD) flow/budget_eco.tcl > $(BUDGET_DIR)/fault/fault.log 2>&1 || status=$$?; \
	grep '^budget_eco:\|still misses' $(BUDGET_DIR)/fault/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q 'still misses its budget' $(BUDGET_DIR)/fault/fault.log; then \
	    echo "budget-fault: the stage passed a top that misses a budget (exit $$status)"; exit 1; fi
	@echo "budget-fault: the stage refused the unrepaired top, as it must"

endif
