# =============================================================================
# eco.mk : change-order stages of the bank partition
# =============================================================================

ECO_DIR        ?= $(BUILD)/eco
ECO_BANK_DIR    = $(ECO_DIR)/$(BANK)
ECO_SRC_DIR    ?= $(ECO_DIR)/src
ECO_SRC_TARGET ?= eco-src
ECO_BASE_DIR   ?= $(BANK_DIR)
ECO_THREADS    ?= 4

# Read when a recipe runs, after eco-src has written the copy
ECO_BANK_RTL    = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                    $(ECO_SRC_DIR)/$(BANK).json 2>/dev/null)

# The change order's constraints: the level's own, unless a speed grade gives
# its change order a file of its own (flow/grade.mk)
ECO_BANK_SDC   ?= $(BANK_SDC)

ECO_BANK_ENV    = $(BANK_ENV) THREADS=$(ECO_THREADS) RESULTS_DIR=$(ROOT)/$(ECO_BANK_DIR) \
                  REPORTS_DIR=$(ROOT)/$(ECO_BANK_DIR)/reports SDC_FILE=$(ROOT)/$(ECO_BANK_SDC)
ECO_SETTINGS    = $(TOOL_SETTINGS) $(ECO_THREADS) $(DONT_USE) $(PLATFORM_DIR) $(BANK_LAYER_ENV)

# The base is frozen and never rebuilt from here: a missing file stops the stage.
define need_base
	@for file in $(1); do test -f $$file || { echo "eco: no base $$file (make bank-layout builds it)"; exit 1; }; done
endef

# =============================================================================
# Synthesis of the changed RTL
# =============================================================================
# The base's script, constraints, cells and settings, so that the register
# names and the logic away from the change come out as in the base.

$(ECO_BANK_DIR)/1_synth.hash: $(ECO_SRC_TARGET) FORCE
	@test -n "$(ECO_BANK_RTL)" || { echo "eco: no RTL listed in $(ECO_SRC_DIR)/$(BANK).json"; exit 1; }
	$(call hash_files,$(ECO_BANK_RTL) $(ECO_BANK_SDC) $(SYNTH_SCRIPT),$(ECO_SETTINGS) $(BANK_RESETS) $(ECO_BANK_RTL))

$(ECO_BANK_DIR)/1_synth.v: $(ECO_BANK_DIR)/1_synth.hash
	$(call run_stage,1_synth,env $(ECO_BANK_ENV) RTL_FILES="$(ECO_BANK_RTL)" SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESETS="$(BANK_RESETS)" SYNTH_NETLIST=$(ROOT)/$@ \
	    SYNTH_STAGES_DIR=$(ROOT)/$(ECO_BANK_DIR)/synth_stages $(PIN_CPUS) $(SYNTH_CMD))
	@$(PYTHON) flow/cell_report.py $@ --macros $(BANK_SRAM) --max-slvt $(MAX_SLVT_PCT) | tee $(ECO_BANK_DIR)/reports/1_synth.cells

.PHONY: eco-bank-synth
eco-bank-synth: $(ECO_BANK_DIR)/1_synth.v

# =============================================================================
# Patch of the routed base
# =============================================================================
# Registers, macros and ports whose inputs the change alters are found by
# proof between the routed base's netlist and the change's synthesis. Their
# cones are copied into the routed database down to signals that it already
# has, and the gates left without a load are taken out.

ECO_LIBERTY     = $(SLOW_LIB_FILES) $(BANK_MACRO_LIB)

# A new gate is built from a dead gate of its function that lies within this
# distance (um) of the new gate's place, which keeps the cells removed from
# the base well under the limit of moved cells.
ECO_REUSE_RADIUS = 10
ECO_BASE_FILES  = $(ECO_BASE_DIR)/6_final.v $(ECO_BASE_DIR)/6_final.odb \
                  $(ECO_BASE_DIR)/6_final.def

$(ECO_BANK_DIR)/cones.hash: $(ECO_BANK_DIR)/1_synth.v FORCE
	$(call need_base,$(ECO_BASE_FILES))
	$(call hash_files,$< $(ECO_BASE_DIR)/6_final.v flow/eco/cone_patch.py,$(ECO_LIBERTY))

$(ECO_BANK_DIR)/cones.txt: $(ECO_BANK_DIR)/cones.hash
	$(call run_stage,cones,$(PYTHON) flow/eco/cone_patch.py --new $(ECO_BANK_DIR)/1_synth.v \
	    --layout $(ECO_BASE_DIR)/6_final.v --liberty $(ECO_LIBERTY) --work $(ECO_BANK_DIR)/cones --out $@)
	@grep '^cone_patch:' $(ECO_BANK_DIR)/logs/cones.log

# Patch, placement of the new cells and incremental route
$(ECO_BANK_DIR)/5_2_patch.hash: $(ECO_BANK_DIR)/cones.txt FORCE
	$(call hash_files,$< $(ECO_BASE_DIR)/6_final.odb flow/load.tcl flow/extract.tcl flow/eco/bank_eco.tcl \
	    flow/eco/patch.tcl $(ECO_BANK_SDC),$(ECO_SETTINGS) $(BANK_ROUTE_ENV) $(ECO_REUSE_RADIUS))

$(ECO_BANK_DIR)/5_2_patch.odb: $(ECO_BANK_DIR)/5_2_patch.hash
	$(call run_stage,5_2_patch,env $(ECO_BANK_ENV) $(BANK_ROUTE_ENV) IN_DB=$(ROOT)/$(ECO_BASE_DIR)/6_final.odb \
	    ECO_CONES=$(ROOT)/$(ECO_BANK_DIR)/cones.txt ECO_REUSE_RADIUS=$(ECO_REUSE_RADIUS) OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) \
	    $(PIN_CPUS) $(PNR_CMD) flow/eco/bank_eco.tcl)
	@grep '^eco:' $(ECO_BANK_DIR)/logs/5_2_patch.log
	@cat $(ECO_BANK_DIR)/reports/5_2_patch_summary.txt

# Timing repair on extracted wires, as on the base, then fillers. A speed
# grade may repair setup in the mode's case analysis (ECO_SETUP_IN_MODE=1,
# flow/eco.tcl) and at a higher effort of the router (ECO_REPAIR_EFFORT,
# which the router's hook reads).
ECO_SETUP_IN_MODE ?=
ECO_REPAIR_EFFORT ?=
ECO_REPAIR_ENV     = $(if $(ECO_SETUP_IN_MODE),SETUP_IN_MODE=1) $(if $(ECO_REPAIR_EFFORT),REPAIR_EFFORT=$(ECO_REPAIR_EFFORT))

$(ECO_BANK_DIR)/5_3_eco.hash: $(ECO_BANK_DIR)/5_2_patch.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_LATE_HOOKS) flow/eco.tcl flow/extract.tcl $(ECO_BANK_SDC),$(ECO_SETTINGS) $(BANK_ROUTE_ENV) $(ECO_REPAIR_ENV))

$(ECO_BANK_DIR)/5_3_eco.odb: $(ECO_BANK_DIR)/5_3_eco.hash
	$(call run_stage,5_3_eco,env $(ECO_BANK_ENV) $(BANK_ROUTE_ENV) $(ECO_REPAIR_ENV) IN_DB=$(ROOT)/$(ECO_BANK_DIR)/5_2_patch.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/eco.tcl)
	@cat $(ECO_BANK_DIR)/reports/5_3_eco_summary.txt

# Final database, DEF, netlist and parasitics, timed at every corner
$(ECO_BANK_DIR)/6_final.hash: $(ECO_BANK_DIR)/5_3_eco.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/final.tcl flow/extract.tcl $(ECO_BANK_SDC),$(ECO_SETTINGS) $(BANK_ROUTE_ENV))

$(ECO_BANK_DIR)/6_final.odb: $(ECO_BANK_DIR)/6_final.hash
	$(call run_stage,6_final,env $(ECO_BANK_ENV) $(BANK_ROUTE_ENV) CORNERS="slow typ fast" \
	    IN_DB=$(ROOT)/$(ECO_BANK_DIR)/5_3_eco.odb OUT_DB=$(ROOT)/$@ $(PIN_CPUS) $(PNR_CMD) flow/final.tcl)
	@$(PYTHON) flow/cell_report.py $(@:.odb=.v) --macros $(BANK_SRAM) --max-slvt $(MAX_SLVT_PCT) | tee $(ECO_BANK_DIR)/reports/6_final.cells
	@cat $(ECO_BANK_DIR)/reports/6_final_summary.txt

$(ECO_BANK_DIR)/6_final.def $(ECO_BANK_DIR)/6_final.v $(ECO_BANK_DIR)/6_final.spef: $(ECO_BANK_DIR)/6_final.odb ;

# GDS, streamed as the base's
$(ECO_BANK_DIR)/6_final.gds: $(ECO_BANK_DIR)/6_final.def flow/gds.py
	$(call run_stage,6_gds,$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py --def $< \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(BANK_MACRO_LEF) \
	    --gds $(BANK_GDS_CELLS) --allow-empty '$(BANK_SRAM)' --out $@)
	@grep '^gds:' $(ECO_BANK_DIR)/logs/6_gds.log

# =============================================================================
# Views of the changed bank
# =============================================================================
# One corner a session, from constraints without the port driver, as the
# base's views are written.

ECO_FINAL_DIR   = $(ECO_BANK_DIR)/final

$(ECO_BANK_DIR)/abstract.sdc: $(ECO_BANK_SDC) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(call abstract_sdc,$<,$@)

$(ECO_FINAL_DIR)/$(BANK).lef: $(ECO_BANK_DIR)/6_final.odb $(ECO_BANK_DIR)/abstract.sdc flow/abstract.tcl flow/extract.tcl
	@mkdir -p $(@D)
	$(call run_stage,final_abstract_slow,env $(ECO_BANK_ENV) CORNERS=slow SDC_FILE=$(ROOT)/$(ECO_BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(ECO_BANK_DIR)/6_final.odb OUT_LEF=$(ROOT)/$@ \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_slow.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,final_abstract_typ,env $(ECO_BANK_ENV) CORNERS=typ SDC_FILE=$(ROOT)/$(ECO_BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(ECO_BANK_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_typ.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,final_abstract_fast,env $(ECO_BANK_ENV) CORNERS=fast SDC_FILE=$(ROOT)/$(ECO_BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(ECO_BANK_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_fast.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)

$(ECO_FINAL_DIR)/$(BANK)_slow.lib $(ECO_FINAL_DIR)/$(BANK)_typ.lib $(ECO_FINAL_DIR)/$(BANK)_fast.lib: $(ECO_FINAL_DIR)/$(BANK).lef ;

.PHONY: eco-bank-layout
eco-bank-layout: $(ECO_BANK_DIR)/6_final.gds $(ECO_FINAL_DIR)/$(BANK).lef

# =============================================================================
# Cells moved by the change
# =============================================================================
# At most 300 cells of the base moved and removed, no SRAM moved and no
# clock tree cell moved, removed or resized.

ECO_MOVE_LIMIT  = 300

$(ECO_BANK_DIR)/reports/moves.txt: $(ECO_BANK_DIR)/6_final.def flow/eco/count_moves.py FORCE
	$(call need_base,$(ECO_BASE_DIR)/6_final.def)
	$(PYTHON) flow/eco/count_moves.py --base $(ECO_BASE_DIR)/6_final.def --eco $< --limit $(ECO_MOVE_LIMIT) \
	    --report $(ECO_BANK_DIR)/reports/moves_cells.txt > $@ || { cat $@; exit 1; }
	@cat $@

.PHONY: eco-moves eco-moves-fault
eco-moves: $(ECO_BANK_DIR)/reports/moves.txt

# Copies of the base with 301 cells shifted by one site, and with one clock
# buffer shifted, must both fail.
ECO_MOVES_FAULT_DIR = $(ECO_BANK_DIR)/moves_fault

eco-moves-fault:
	$(call need_base,$(ECO_BASE_DIR)/6_final.def)
	@mkdir -p $(ECO_MOVES_FAULT_DIR)
	$(PYTHON) flow/eco/shift_cells.py --def $(ECO_BASE_DIR)/6_final.def --count 301 --name '(?!clkbuf)\S+' \
	    --out $(ECO_MOVES_FAULT_DIR)/shifted.def
	$(PYTHON) flow/eco/shift_cells.py --def $(ECO_BASE_DIR)/6_final.def --count 1 --name 'clkbuf_leaf_\w+' \
	    --out $(ECO_MOVES_FAULT_DIR)/clock.def
	@for fault in shifted:'over the limit' clock:'clock tree cell'; do \
	    case=$${fault%%:*}; finding=$${fault#*:}; status=0; \
	    $(PYTHON) flow/eco/count_moves.py --base $(ECO_BASE_DIR)/6_final.def --eco $(ECO_MOVES_FAULT_DIR)/$$case.def \
	        --limit $(ECO_MOVE_LIMIT) > $(ECO_MOVES_FAULT_DIR)/$$case.txt || status=$$?; \
	    cat $(ECO_MOVES_FAULT_DIR)/$$case.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "FAIL.*$$finding" $(ECO_MOVES_FAULT_DIR)/$$case.txt; then \
	        echo "eco-moves-fault: $$case passed or failed for another reason (exit $$status)"; exit 1; fi; \
	done
	@echo "eco-moves-fault: both faulty layouts were refused, as they must be"

# =============================================================================
# Equivalence of the changed bank's netlist with the changed RTL
# =============================================================================
# As the base's proof: functional mode, scan outputs removed. Only exit 0
# passes, and the status is kept beside the report.

$(ECO_BANK_DIR)/equivalence.done: $(ECO_BANK_DIR)/6_final.v $(ECO_BANK_DIR)/1_synth.v $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@mkdir -p $(ECO_BANK_DIR)/logs
	@echo "run: equivalence"
	@status=0; env $(TOOL_ENV) THREADS=$(ECO_THREADS) PYTHON=$(PYTHON) $(PIN_CPUS) \
	    $(EQUIV_SCRIPT) $(ECO_BANK_DIR)/equivalence $(BANK) $(ROOT)/$(ECO_BANK_DIR)/6_final.v \
	    $(ROOT)/$(ECO_BANK_DIR)/synth_stages "$(SLOW_LIB_FILES) $(BANK_MACRO_LIB)" clk "scan_en=0" scan_out \
	    $(addprefix $(ROOT)/,$(ECO_BANK_RTL)) > $(ECO_BANK_DIR)/logs/equivalence.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BANK_DIR)/equivalence.status; \
	tail -n 1 $(ECO_BANK_DIR)/logs/equivalence.log; \
	if [ $$status -ne 0 ]; then echo "eco-bank-equivalence: exit $$status (log $(ECO_BANK_DIR)/logs/equivalence.log)"; exit 1; fi
	@touch $@

.PHONY: eco-bank-equivalence eco-bank-equivalence-fault
eco-bank-equivalence: $(ECO_BANK_DIR)/equivalence.done

# The proof must refuse the changed netlist with one new gate's function
# changed: the first AO21 of the patch turned into an OA21, same pins.
eco-bank-equivalence-fault: $(ECO_BANK_DIR)/6_final.v
	@mkdir -p $(ECO_BANK_DIR)/logs
	sed -E '0,/^ AO21x[0-9p]+_ASAP7_75t_(R|L|SL) eco_cell_/s// OA21x2_ASAP7_75t_R eco_cell_/' $< > $(ECO_BANK_DIR)/equivalence_fault.v
	@! cmp -s $< $(ECO_BANK_DIR)/equivalence_fault.v || { echo "eco-bank-equivalence-fault: no gate of the patch to change"; exit 1; }
	@status=0; env $(TOOL_ENV) THREADS=$(ECO_THREADS) PYTHON=$(PYTHON) $(PIN_CPUS) \
	    $(EQUIV_SCRIPT) $(ECO_BANK_DIR)/equivalence_fault $(BANK) $(ROOT)/$(ECO_BANK_DIR)/equivalence_fault.v \
	    $(ROOT)/$(ECO_BANK_DIR)/synth_stages "$(SLOW_LIB_FILES) $(BANK_MACRO_LIB)" clk "scan_en=0" scan_out \
	    $(addprefix $(ROOT)/,$(ECO_BANK_RTL)) > $(ECO_BANK_DIR)/logs/equivalence_fault.log 2>&1 || status=$$?; \
	tail -n 1 $(ECO_BANK_DIR)/logs/equivalence_fault.log; \
	if [ $$status -ne 1 ]; then \
	    echo "eco-bank-equivalence-fault: exit $$status, where only 1 (not equal) shows the fault found"; exit 1; fi
	@echo "eco-bank-equivalence-fault: the changed netlist was refused, as it must be"
