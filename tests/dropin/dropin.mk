# =============================================================================
# dropin.mk : the 1.0 GHz top against the base top's LEF
# =============================================================================

DROPIN_BASE_LEF  ?= $(BUILD)/handoff/base/$(TOP)/$(TOP).lef
DROPIN_GRADE_LEF ?= $(BUILD)/handoff/1ghz/$(TOP)/$(TOP).lef
DROPIN_DIR       ?= $(BUILD)/dropin
DROPIN_FAULT_PIN ?= shrink_ready
DROPIN_GROUPS     = size outline macro pins shapes
DROPIN_MACRO     ?= $(TOP)
DROPIN_ARGS      ?=

# $(call dropin_compare,GRADE_LEF,REPORT)
dropin_compare = $(PYTHON) tests/dropin/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $(1) --macro $(DROPIN_MACRO) $(DROPIN_ARGS) --out $(2)

DROPIN_INPUTS = $(DROPIN_BASE_LEF) $(DROPIN_GRADE_LEF) tests/dropin/lef_compare.py

# =============================================================================
# Drop-in check
# =============================================================================
# The grade must take the base top's place in the tile: the same L outline,
# size and header, and every pin with the same direction, use, layers and
# rectangles. Obstructions other than the outline are not compared.

.PHONY: dropin-check dropin-check-fault
dropin-check: $(DROPIN_INPUTS)
	@mkdir -p $(DROPIN_DIR)
	@rm -f $(DROPIN_DIR)/dropin.rpt
	@if ! $(call dropin_compare,$(DROPIN_GRADE_LEF),$(DROPIN_DIR)/dropin.rpt) > $(DROPIN_DIR)/dropin.log 2>&1; then \
	    cat $(DROPIN_DIR)/dropin.rpt 2>/dev/null || tail -n 20 $(DROPIN_DIR)/dropin.log; \
	    echo "dropin-check: $(DROPIN_GRADE_LEF) does not drop in for $(DROPIN_BASE_LEF)"; exit 1; fi
	@cat $(DROPIN_DIR)/dropin.rpt
	@for check in $(DROPIN_GROUPS); do grep -q "^PASS $$check:" $(DROPIN_DIR)/dropin.rpt || \
	    { echo "dropin-check: no result for $$check"; exit 1; }; done

# The comparison must fail, and name the pin, on a copy of the grade's LEF
# with that pin moved.
dropin-check-fault: $(DROPIN_INPUTS) tests/cases/lef_fault.py
	@mkdir -p $(DROPIN_DIR)
	@rm -f $(DROPIN_DIR)/fault_move.rpt
	$(PYTHON) tests/cases/lef_fault.py --lef $(DROPIN_GRADE_LEF) --fault move --pin '$(DROPIN_FAULT_PIN)' \
	    --out $(DROPIN_DIR)/fault_move.lef
	@status=0; $(call dropin_compare,$(DROPIN_DIR)/fault_move.lef,$(DROPIN_DIR)/fault_move.rpt) \
	    > $(DROPIN_DIR)/fault_move.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(DROPIN_DIR)/fault_move.log; \
	    echo "dropin-check-fault: the comparison exited $$status on the moved pin, not 1"; exit 1; fi
	@grep -E "^(FAIL |  )(pins|shapes)" $(DROPIN_DIR)/fault_move.rpt | grep -Fw -- '$(DROPIN_FAULT_PIN)' > /dev/null || \
	    { echo "dropin-check-fault: no pins or shapes finding names $(DROPIN_FAULT_PIN)"; \
	      cat $(DROPIN_DIR)/fault_move.rpt; exit 1; }
	@grep "^FAIL" $(DROPIN_DIR)/fault_move.rpt
	@echo "dropin-check-fault: the check failed on $(DROPIN_FAULT_PIN) moved, as it must"
