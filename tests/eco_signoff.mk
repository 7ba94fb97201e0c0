# =============================================================================
# eco_signoff.mk : sign-off and own checks of the change order
# =============================================================================

ECO_SOURCE_DIR   = $(BUILD)/eco/src
ECO_BANK_LAYOUT  = $(BUILD)/eco/$(BANK)
ECO_TOP_LAYOUT   = $(BUILD)/eco/$(TOP)
ECO_SIGNOFF_DIR  = $(BUILD)/eco/signoff
ECO_OWN_DIR      = $(BUILD)/eco/own
ECO_BANK_CONFIG ?= signoff/$(BANK)_eco.toml
ECO_TOP_CONFIG  ?= signoff/$(TOP)_eco.toml
ECO_BANK_RUN     = $(ECO_SIGNOFF_DIR)/$(BANK)-eco
ECO_TOP_RUN      = $(ECO_SIGNOFF_DIR)/$(TOP)-eco

ECO_DESIGNS      = $(ECO_SOURCE_DIR)/design.json $(ECO_SOURCE_DIR)/$(BANK).json
ECO_BANK_VIEWS   = $(ECO_BANK_LAYOUT)/final/$(BANK).lef \
                   $(foreach corner,slow typ fast,$(ECO_BANK_LAYOUT)/final/$(BANK)_$(corner).lib)
ECO_BANK_FILES   = $(addprefix $(ECO_BANK_LAYOUT)/,1_synth.v 6_final.def 6_final.v 6_final.gds) $(ECO_BANK_VIEWS)

# The base is frozen and never rebuilt from here: a missing base file stops
# the step, and make signoff builds it.
eco_need_base = for file in $(1); do test -s $$file || { echo "eco: no base $$file (make signoff builds it)"; exit 1; }; done

# =============================================================================
# Top layout of the change order
# =============================================================================
# The top stays the base's: sign-off reads the base top's netlist and routed
# DEF where the base run wrote them. Its GDS is the base top's streamed DEF
# with the changed bank's layout put into each bank cell.

$(ECO_TOP_LAYOUT)/6_final.hash: $(ECO_BANK_LAYOUT)/6_final.gds FORCE
	@$(call eco_need_base,$(TOP_DIR)/6_final_top.gds)
	$(call hash_files,$(TOP_DIR)/6_final_top.gds $< flow/obf/merge_gds.py,$(TOP_GDS_CELLS))

$(ECO_TOP_LAYOUT)/6_final.gds: $(ECO_TOP_LAYOUT)/6_final.hash
	$(call run_stage,6_merge,$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/obf/merge_gds.py --top $(TOP_DIR)/6_final_top.gds --cell $(TOP) \
	    --block $(BANK)=$(ECO_BANK_LAYOUT)/6_final.gds --library $(TOP_GDS_CELLS) --out $@)
	@grep -h '^merge:' $(@D)/logs/6_merge.log

.PHONY: eco-top-layout
eco-top-layout: $(ECO_TOP_LAYOUT)/6_final.gds

# =============================================================================
# Sign-off of both levels
# =============================================================================
# The bank first, since the top's level check reads the bank's run. The
# first run of each writes its figures to the sign-off record
# (SIGNOFF_RECORD=--record), which holds none of the change order's yet.

.PHONY: signoff-eco-bank signoff-eco-top
signoff-eco-bank: $(ECO_DESIGNS) $(ECO_BANK_FILES)
	$(BANK_SLOT) $(SIGNOFF) run $(ECO_BANK_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO_BANK_RUN)

signoff-eco-top: signoff-eco-bank eco-top-layout
	@$(call eco_need_base,$(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.def)
	$(TOP_SLOT) $(SIGNOFF) run $(ECO_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO_TOP_RUN)

# =============================================================================
# Own checks on the changed bank
# =============================================================================
# The base checks run again with the change order's netlists and sources,
# each into a folder of its own, after the count of moved cells (eco-moves).
# Flat timing and scan shift take the changed bank's final netlist under the
# base top, whose files make is told not to rebuild (-o).

ECO_LATENCY_DIR   = $(ECO_OWN_DIR)/latency
ECO_LATENCY_LIMIT = 11
ECO_LATENCY_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_LATENCY_RTL   = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                      $(ECO_SOURCE_DIR)/design.json 2>/dev/null)

.PHONY: eco-flat eco-scan eco-xcheck eco-latency eco-ir-sum eco-own
eco-flat: $(ECO_BANK_LAYOUT)/6_final.v
	@$(call eco_need_base,$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef)
	@$(MAKE) --no-print-directory flat-timing -o $(TOP_DIR)/6_final.v -o $(TOP_DIR)/6_final.spef FLAT_DIR=$(ECO_OWN_DIR)/flat \
	    FLAT_BANK_NETLIST=$(ECO_BANK_LAYOUT)/6_final.v FLAT_BANK_SPEF=$(ECO_BANK_LAYOUT)/6_final.spef

eco-scan: $(ECO_BANK_LAYOUT)/6_final.v
	@$(call eco_need_base,$(TOP_DIR)/6_final.odb)
	@$(MAKE) --no-print-directory scan-check -o $(TOP_DIR)/6_final.odb SCAN_DIR=$(ECO_OWN_DIR)/scan SCAN_BANK_DB=$(ECO_BANK_LAYOUT)/6_final.odb

eco-xcheck: $(ECO_SOURCE_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_SOURCE_DIR)/design.json XCHECK_DIR=$(ECO_OWN_DIR)/xcheck

# The base's latency testbench on the changed RTL. The change order keeps the
# base's latency, so the limit is the base's measured 11 edges.
eco-latency: $(ECO_SOURCE_DIR)/design.json tests/latency/obf_latency_tb.sv
	@test -n "$(ECO_LATENCY_RTL)" || { echo "eco-latency: no RTL files in $(ECO_SOURCE_DIR)/design.json"; exit 1; }
	@rm -rf $(ECO_LATENCY_DIR) && mkdir -p $(ECO_LATENCY_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	    --top-module obf_latency_tb -j 4 --Mdir $(ECO_LATENCY_DIR)/obj -o latency \
	    $(ECO_LATENCY_RTL) $(SRAM_MODELS) $(ECO_LATENCY_CELLS) tests/latency/obf_latency_tb.sv \
	    > $(ECO_LATENCY_DIR)/build.log 2>&1 \
	    || { grep -m5 '%Error' $(ECO_LATENCY_DIR)/build.log; echo "eco-latency: build failed (log $(ECO_LATENCY_DIR)/build.log)"; exit 1; }
	@$(ECO_LATENCY_DIR)/obj/latency +limit=$(ECO_LATENCY_LIMIT) > $(ECO_LATENCY_DIR)/run.log 2>&1 || true
	@grep -E '^(FIGURE|ERROR|LATENCY)' $(ECO_LATENCY_DIR)/run.log || true
	@grep -qx 'LATENCY PASS' $(ECO_LATENCY_DIR)/run.log || { echo "eco-latency: FAIL (log $(ECO_LATENCY_DIR)/run.log)"; exit 1; }

# The levels' static drops add, and their sum is held to 3% a rail.
eco-ir-sum: signoff-eco-top
	$(PYTHON) tests/ir/ir_sum.py --limit 3.0 $(ECO_BANK_RUN)/report.json $(ECO_TOP_RUN)/report.json

# Routed cells and SLVT share of the tile with the changed bank
eco-tile-cells: $(ECO_BANK_LAYOUT)/6_final.v
	@$(call eco_need_base,$(TOP_DIR)/6_final.v)
	@$(MAKE) --no-print-directory tile-cells -o $(TOP_DIR)/6_final.v -o $(ECO_BANK_LAYOUT)/6_final.v \
	    TILE_CELLS_BANK=$(ECO_BANK_LAYOUT)/6_final.v TILE_CELLS_DIR=$(ECO_OWN_DIR)/cells

# The frozen top against the changed bank's port budgets, with the changed
# bank's views in its place
eco-boundary-check: $(ECO_BANK_VIEWS)
	@$(call eco_need_base,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef)
	@$(MAKE) --no-print-directory boundary-check -o $(TOP_DIR)/6_final.odb -o $(ECO_BANK_LAYOUT)/6_final.odb \
	    TOP_ROUTED_DIR=$(ECO_BANK_LAYOUT)/final BOUNDARY_BANK_DIR=$(ECO_BANK_LAYOUT) BOUNDARY_BANK_SDC=$(ECO_BANK_SDC) \
	    BOUNDARY_CONFIG=$(ECO_BANK_CONFIG) BOUNDARY_DIR=$(ECO_OWN_DIR)/boundary

# Picture of the changed bank with the change's added, moved and resized
# cells marked, cut to 900 pixels and 64 colours
ECO_IMAGE ?= $(ECO_BANK_LAYOUT)/eco_cells.png

$(ECO_IMAGE): $(ECO_BANK_LAYOUT)/6_final.def $(ECO_BANK_LAYOUT)/reports/moves.txt flow/eco/image.tcl
	$(call run_stage,eco_image,env $(KIT_ENV) MACRO_LEFS="$(BANK_MACRO_LEF)" IN_DEF=$(ROOT)/$< \
	    MOVES_CELLS=$(ROOT)/$(ECO_BANK_LAYOUT)/reports/moves_cells.txt OUT_IMAGE=$(ROOT)/$@.full.png QT_QPA_PLATFORM=offscreen \
	    $(PIN_CPUS) $(OPENROAD) -no_init -no_splash -exit flow/eco/image.tcl)
	@grep '^image:' $(@D)/logs/eco_image.log
	convert $@.full.png -resize 900x -colors 64 -strip PNG8:$@

.PHONY: eco-tile-cells eco-boundary-check eco-image
eco-image: $(ECO_IMAGE)
.NOTPARALLEL: signoff-eco eco-own
eco-own: eco-moves eco-bank-equivalence eco-flat eco-scan eco-xcheck eco-latency eco-ir-sum eco-tile-cells

# =============================================================================
# Group and CI
# =============================================================================

.PHONY: signoff-eco ci-eco-function
signoff-eco: signoff-eco-top eco-own

# Sign-off's function checks of both variants on the change order's sources
ECO_CI_CHECKS ?= lock,design,bench

ci-eco-function: $(ECO_DESIGNS)
	$(SIGNOFF) run $(ECO_BANK_CONFIG) --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)/ci/$(BANK)-eco
	$(SIGNOFF) run $(ECO_TOP_CONFIG) --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR)/ci/$(TOP)-eco
