# =============================================================================
# mask.mk : layer XOR of a metal-only revision against its base
# =============================================================================

MASK_BASE_GDS    ?= $(REVB_BUILD)/$(TOP)/6_final.gds
MASK_CHANGED_GDS ?= $(REVB1_BUILD)/$(TOP)/6_final.gds
MASK_LAYERS      ?= M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_DIR         ?= $(BUILD)/mask
MASK_FAULT_DIR   ?= $(MASK_DIR)/fault
MASK_TECH        ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_THREADS     ?= 4
MASK_TIMEOUT     ?= 900
MASK_SCRIPT       = tests/mask/mask_check.py

# $(call mask_check,CHANGED_GDS,MASKS_FILE)
mask_check = timeout $(MASK_TIMEOUT) $(KLAYOUT_PYTHON) $(MASK_SCRIPT) --base $(MASK_BASE_GDS) --changed $(1) \
             --top $(TOP) --tech $(MASK_TECH) --threads $(MASK_THREADS) --allow $(MASK_LAYERS) --masks $(2)

# =============================================================================
# Targets
# =============================================================================
# Neither GDS is a prerequisite, so that the check never starts a layout
# run. A missing file stops it with status 2.

.PHONY: mask-check mask-check-fault
mask-check: $(MASK_SCRIPT)
	@mkdir -p $(MASK_DIR)
	@rm -f $(MASK_DIR)/masks.txt
	$(call mask_check,$(MASK_CHANGED_GDS),$(MASK_DIR)/masks.txt) | tee $(MASK_DIR)/mask.rpt

# One standard cell of the changed top moved by one site: the check must
# exit 1 and name layers outside the list.
mask-check-fault: $(MASK_SCRIPT) tests/cases/gds_move_cell.py
	@mkdir -p $(MASK_FAULT_DIR)
	@rm -f $(MASK_FAULT_DIR)/moved_cell.rpt
	$(KLAYOUT_PYTHON) tests/cases/gds_move_cell.py --gds $(MASK_CHANGED_GDS) --top $(TOP) --lef $(SC_LEFS) \
	    --out $(MASK_FAULT_DIR)/moved_cell.gds
	@status=0; $(call mask_check,$(MASK_FAULT_DIR)/moved_cell.gds,$(MASK_FAULT_DIR)/masks.txt) \
	    > $(MASK_FAULT_DIR)/moved_cell.rpt || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(MASK_FAULT_DIR)/moved_cell.rpt; \
	    echo "mask-check-fault: the check exited $$status on the moved cell, not 1"; exit 1; fi
	@grep -E '^FAIL layers: .*outside the allowed list: \S' $(MASK_FAULT_DIR)/moved_cell.rpt || \
	    { cat $(MASK_FAULT_DIR)/moved_cell.rpt; \
	      echo "mask-check-fault: the check failed, but named no layer outside the list"; exit 1; }
	@grep '^FAIL hierarchy' $(MASK_FAULT_DIR)/moved_cell.rpt || true
	@rm -f $(MASK_FAULT_DIR)/moved_cell.gds
	@echo "mask-check-fault: the check failed on the moved cell, as it must"
