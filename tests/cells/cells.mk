# =============================================================================
# cells.mk : routed cell counts and SLVT share of the tile
# =============================================================================

TILE_CELLS_DIR  ?= $(BUILD)/cells
TILE_CELLS_BANK ?= $(BANK_DIR)/6_final.v
TILE_CELLS_TOP  ?= $(TOP_DIR)/6_final.v
TILE_CELLS_ARGS  = --level $(BANK):4:$(TILE_CELLS_BANK) --level $(TOP):1:$(TILE_CELLS_TOP) \
                   --macros $(BANK_SRAM) $(TOP_SRAM) $(BANK) $(if $(TILE_SPARES),--spares '$(TILE_SPARES)')

# A revision with spare cells names them, and they are counted apart
TILE_SPARES     ?=

.PHONY: tile-cells tile-cells-fault
tile-cells: $(TILE_CELLS_BANK) $(TILE_CELLS_TOP)
	@mkdir -p $(TILE_CELLS_DIR)
	$(PYTHON) tests/cells/tile_cells.py $(TILE_CELLS_ARGS) --max-slvt $(MAX_SLVT_PCT) | tee $(TILE_CELLS_DIR)/tile_cells.txt

# A limit of 1% SLVT, under every level's share, must fail the check.
tile-cells-fault: $(TILE_CELLS_BANK) $(TILE_CELLS_TOP)
	@if $(PYTHON) tests/cells/tile_cells.py $(TILE_CELLS_ARGS) --max-slvt 1; then \
	    echo "tile-cells-fault: a 1% limit passed"; exit 1; fi
	@echo "tile-cells-fault: the check failed at a 1% limit, as it must"

signoff-own: tile-cells top-check top-check-routed
