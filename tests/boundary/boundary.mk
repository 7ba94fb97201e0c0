# =============================================================================
# boundary.mk : bank port budgets met from the top's side
# =============================================================================

BOUNDARY_DIR    ?= $(BUILD)/boundary
BOUNDARY_CONFIG ?= $(BANK_CONFIG)
BOUNDARY_SCRIPT  = tests/boundary/boundary.tcl
BOUNDARY_SKIP_PINS ?= clk scan_en

# The bank's functional budgets in ps, as its sign-off configuration gives them
boundary_budget = $(shell $(PYTHON) -c 'import sys, tomllib; \
    ports = [p for p in tomllib.load(open(sys.argv[1], "rb")).get("timing", {}).get("port", []) \
             if p.get("name") == "*" and "func" in p.get("modes", [])]; \
    print(round(1000 * ports[0][sys.argv[2]][1]) if len(ports) == 1 else "")' $(BOUNDARY_CONFIG) $(1))

BOUNDARY_IN_PS  ?= $(call boundary_budget,input_ns)
BOUNDARY_OUT_PS ?= $(call boundary_budget,output_ns)

# $(call boundary_run,REPORT,IN_PS,OUT_PS)
define boundary_run
	@test -n "$(2)" -a -n "$(3)" || { echo "boundary: no functional budgets in $(BOUNDARY_CONFIG)"; exit 1; }
	@mkdir -p $(dir $(1))
	@env $(TOP_LATE_ENV) CORNERS=slow BOUNDARY_SKIP_PINS="$(BOUNDARY_SKIP_PINS)" BOUNDARY_IN_PS=$(2) BOUNDARY_OUT_PS=$(3) \
	    IN_DB=$(abspath $(TOP_DIR)/6_final.odb) IN_SPEF=$(abspath $(TOP_DIR)/6_final.spef) OUT_REPORT=$(abspath $(1)) \
	    $(PIN_CPUS) $(PNR_CMD) $(BOUNDARY_SCRIPT) > $(1:.rpt=.log) 2>&1 \
	    || { tail -n 20 $(1:.rpt=.log); echo "boundary: no report (log $(1:.rpt=.log))"; exit 1; }
endef

# $(call boundary_judge,REPORT)
boundary_judge = grep -q '^boundary: done' $(1) && grep -q '^untimed_pins 0$$' $(1) && grep -q '^over_budget 0$$' $(1)

# =============================================================================
# Targets
# =============================================================================

.PHONY: boundary-check boundary-check-fault
boundary-check: $(TOP_DIR)/6_final.odb $(BOUNDARY_SCRIPT)
	$(call boundary_run,$(BOUNDARY_DIR)/boundary.rpt,$(BOUNDARY_IN_PS),$(BOUNDARY_OUT_PS))
	@cat $(BOUNDARY_DIR)/boundary.rpt
	@$(call boundary_judge,$(BOUNDARY_DIR)/boundary.rpt) || { echo "boundary-check: the top misses a bank budget"; exit 1; }

# The check must fail on the base's shares, 40% of the period ahead of an
# input and 60% after an output, which the top's transport does not meet.
BOUNDARY_FAULT_IN_PS  ?= 400
BOUNDARY_FAULT_OUT_PS ?= 600

boundary-check-fault: $(TOP_DIR)/6_final.odb $(BOUNDARY_SCRIPT)
	$(call boundary_run,$(BOUNDARY_DIR)/fault.rpt,$(BOUNDARY_FAULT_IN_PS),$(BOUNDARY_FAULT_OUT_PS))
	@grep -q '^boundary: done' $(BOUNDARY_DIR)/fault.rpt || { echo "boundary-check-fault: report ends early"; exit 1; }
	@if $(call boundary_judge,$(BOUNDARY_DIR)/fault.rpt); then \
	    cat $(BOUNDARY_DIR)/fault.rpt; echo "boundary-check-fault: budgets of $(BOUNDARY_FAULT_IN_PS) and $(BOUNDARY_FAULT_OUT_PS) ps passed"; exit 1; fi
	@grep -E "^over_budget" $(BOUNDARY_DIR)/fault.rpt
	@echo "boundary-check-fault: the check failed on the base's shares, as it must"
