# =============================================================================
# boundary.mk : bank port budgets met from the top's side
# =============================================================================

BOUNDARY_DIR    ?= $(BUILD)/boundary
BOUNDARY_CONFIG ?= $(BANK_CONFIG)
BOUNDARY_SCRIPT  = tests/boundary/boundary.tcl
BOUNDARY_SKIP_PINS ?= clk scan_en

# The routed bank whose views the top reads, and its constraints, for the
# bank's own mean clock arrival
BOUNDARY_BANK_DIR ?= $(BANK_DIR)
BOUNDARY_BANK_SDC ?= $(BANK_SDC)

# The latest side is timed at the slow corner, the earliest at the fast one
boundary_corner = $(if $(filter min,$(1)),fast,slow)

# $(call boundary_run,REPORT,SIDE,BUDGET_ARGUMENTS): the bank's functional
# budgets from its sign-off configuration (tests/boundary/budgets.py), with
# the "*" entry's values replaced where arguments are given
define boundary_run
	@mkdir -p $(dir $(1))
	@$(PYTHON) tests/boundary/budgets.py --config $(BOUNDARY_CONFIG) --out $(1:.rpt=.budgets) $(3)
	@env $(BANK_ENV) SDC_FILE=$(ROOT)/$(BOUNDARY_BANK_SDC) CORNERS=$(call boundary_corner,$(2)) \
	    IN_DB=$(abspath $(BOUNDARY_BANK_DIR)/6_final.odb) IN_SPEF=$(abspath $(BOUNDARY_BANK_DIR)/6_final.spef) \
	    OUT_REPORT=$(abspath $(1:.rpt=.bank_mean)) $(PIN_CPUS) $(PNR_CMD) tests/boundary/bank_mean.tcl > $(1:.rpt=.bank_mean.log) 2>&1 \
	    || { tail -n 20 $(1:.rpt=.bank_mean.log); echo "boundary: no mean clock arrival of the bank"; exit 1; }
	@grep -q '^bank_mean_ps [0-9.]*$$' $(1:.rpt=.bank_mean) || { echo "boundary: no mean in $(1:.rpt=.bank_mean)"; exit 1; }
	@env $(TOP_LATE_ENV) CORNERS=$(call boundary_corner,$(2)) BOUNDARY_SIDE=$(2) BOUNDARY_SKIP_PINS="$(BOUNDARY_SKIP_PINS)" \
	    BOUNDARY_BUDGETS=$(abspath $(1:.rpt=.budgets)) BOUNDARY_BANK_MEAN_PS=$$(awk '{print $$2}' $(1:.rpt=.bank_mean)) \
	    IN_DB=$(abspath $(TOP_DIR)/6_final.odb) IN_SPEF=$(abspath $(TOP_DIR)/6_final.spef) OUT_REPORT=$(abspath $(1)) \
	    $(PIN_CPUS) $(PNR_CMD) $(BOUNDARY_SCRIPT) > $(1:.rpt=.log) 2>&1 \
	    || { tail -n 20 $(1:.rpt=.log); echo "boundary: no report (log $(1:.rpt=.log))"; exit 1; }
endef

# $(call boundary_judge,REPORT)
boundary_judge = grep -q '^boundary: done' $(1) && grep -q '^untimed_pins 0$$' $(1) && grep -q '^over_budget 0$$' $(1)

# $(call boundary_fault,REPORT,SIDE,BUDGET_ARGUMENTS,WHAT)
define boundary_fault
	$(call boundary_run,$(1),$(2),$(3))
	@grep -q '^boundary: done' $(1) || { echo "boundary fault: report ends early"; exit 1; }
	@if $(call boundary_judge,$(1)); then cat $(1); echo "boundary fault: $(4) passed"; exit 1; fi
	@grep -E "^over_budget" $(1)
	@echo "boundary fault: the check failed on $(4), as it must"
endef

# =============================================================================
# Targets
# =============================================================================

.PHONY: boundary-check boundary-check-fault boundary-check-min-fault
boundary-check: $(TOP_DIR)/6_final.odb $(BOUNDARY_BANK_DIR)/6_final.odb $(BOUNDARY_SCRIPT)
	$(call boundary_run,$(BOUNDARY_DIR)/boundary.rpt,max)
	$(call boundary_run,$(BOUNDARY_DIR)/boundary_min.rpt,min)
	@cat $(BOUNDARY_DIR)/boundary.rpt $(BOUNDARY_DIR)/boundary_min.rpt
	@$(call boundary_judge,$(BOUNDARY_DIR)/boundary.rpt) || { echo "boundary-check: the top misses a bank's latest budget"; exit 1; }
	@$(call boundary_judge,$(BOUNDARY_DIR)/boundary_min.rpt) || { echo "boundary-check: the top misses a bank's earliest budget"; exit 1; }

# The check must fail on the base's shares, 40% of the period ahead of an
# input and 60% after an output, which the top's transport does not meet.
boundary-check-fault: $(TOP_DIR)/6_final.odb $(BOUNDARY_SCRIPT)
	$(call boundary_fault,$(BOUNDARY_DIR)/fault.rpt,max,--most-in 400 --most-out 600,budgets of 400 and 600 ps)

# The earliest side must fail on an input budget beyond what the top gives:
# the inputs' least delay set to 150 ps, later than the top's earliest change.
boundary-check-min-fault: $(TOP_DIR)/6_final.odb $(BOUNDARY_SCRIPT)
	$(call boundary_fault,$(BOUNDARY_DIR)/fault_min.rpt,min,--least-in 150,an earliest input budget of 150 ps)
