# =============================================================================
# cells.mk : routed cell counts and SLVT share of the tile
# =============================================================================

TILE_CELLS_ARGS = --level $(BANK):4:$(BANK_DIR)/6_final.v --level $(TOP):1:$(TOP_DIR)/6_final.v \
                  --macros $(BANK_SRAM) $(TOP_SRAM) $(BANK)

.PHONY: tile-cells tile-cells-fault
tile-cells: $(BANK_DIR)/6_final.v $(TOP_DIR)/6_final.v
	@mkdir -p $(BUILD)/cells
	$(PYTHON) tests/cells/tile_cells.py $(TILE_CELLS_ARGS) --max-slvt $(MAX_SLVT_PCT) | tee $(BUILD)/cells/tile_cells.txt

# A limit of 1% SLVT, under every level's share, must fail the check.
tile-cells-fault: $(BANK_DIR)/6_final.v $(TOP_DIR)/6_final.v
	@if $(PYTHON) tests/cells/tile_cells.py $(TILE_CELLS_ARGS) --max-slvt 1; then \
	    echo "tile-cells-fault: a 1% limit passed"; exit 1; fi
	@echo "tile-cells-fault: the check failed at a 1% limit, as it must"

signoff-own: tile-cells top-check
