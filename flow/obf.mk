# =============================================================================
# obf.mk : top floorplan and placement settings and stages
# =============================================================================

# =============================================================================
# Bank views
# =============================================================================
# The bank's abstract comes from its own flow. Another LEF and slow view can
# be given while that flow is not run.

TOP_BANK_LEF      ?= $(BANK_DIR)/$(BANK).lef
TOP_BANK_SLOW_LIB ?= $(BANK_DIR)/$(BANK)_slow.lib
TOP_BANK_FAST_LIB ?= $(BANK_DIR)/$(BANK)_fast.lib
TOP_THREADS       ?= 4

# =============================================================================
# Floorplan
# =============================================================================
# Channels between banks stay under the specification's 12 um and keep no
# rows. The spine and the drain column are minimums: the bank's size sets the
# outline, and whatever is left over goes to them.

TOP_CORE_MARGIN   = 1.08
TOP_SPINE_MIN     = 30.0
TOP_CHANNEL       = 10.8
TOP_DRAIN_MIN     = 56.0
TOP_MACRO_HALO    = 2.16
TOP_SRAM_GAP      = 0.54
TOP_ROW_MIN_WIDTH = 14.0
TOP_TAP_DISTANCE  = 25

TOP_FLOORPLAN_ENV = BANK_MASTER=$(BANK) SRAM_MASTER=$(TOP_SRAM) CORE_MARGIN=$(TOP_CORE_MARGIN) \
                    SPINE_MIN=$(TOP_SPINE_MIN) CHANNEL=$(TOP_CHANNEL) DRAIN_MIN=$(TOP_DRAIN_MIN) \
                    MACRO_HALO=$(TOP_MACRO_HALO) SRAM_GAP=$(TOP_SRAM_GAP) ROW_MIN_WIDTH=$(TOP_ROW_MIN_WIDTH) \
                    TAP_DISTANCE=$(TOP_TAP_DISTANCE) PIN_LAYERS_HORIZONTAL="M4 M6" PIN_LAYERS_VERTICAL="M5 M7" \
                    NOTCH_PIN_LENGTH=0.4

# =============================================================================
# Placement
# =============================================================================
# The top's cells fill a small share of the spine and crossbar, so a low
# target density keeps them from piling up along the banks' pin edges.

TOP_PLACE_DENSITY = 0.45
TOP_SCAN_CHAINS   = clk:40-55 pclk:56
TOP_PLACE_ENV     = PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_CHAINS="$(TOP_SCAN_CHAINS)"

# =============================================================================
# Supply
# =============================================================================
# Bumps on a 43.2 um square grid, VDD and VSS alternating, each a 16 um pad
# on the M9 straps. Banks and staging SRAMs draw their estimated power.

TOP_IR_ENV        = BUMP_PITCH=43.2 BUMP_PAD=16.0 BANK_POWER_W=0.030 SRAM_POWER_W=0.004 \
                    SUPPLY_VOLTAGE=0.63 INPUT_ACTIVITY=0.1

# =============================================================================
# Routing layers
# =============================================================================
# M1 stays inside the cells, M8 and M9 carry only the supply.

TOP_LAYER_ENV     = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M4 MAX_CLOCK_LAYER=M7

# =============================================================================
# Stages
# =============================================================================

TOP_VIEWS     = $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB)
TOP_PNR_ENV   = $(TOP_ENV) THREADS=$(TOP_THREADS) BANK_MASTER=$(BANK) SRAM_MASTER=$(TOP_SRAM) \
                MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(TOP_BANK_LEF))" MACRO_LIB_FILES="$(TOP_MACRO_LIB)" \
                SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(abspath $(TOP_BANK_SLOW_LIB))" \
                FAST_LIB_FILES="$(FAST_LIB_FILES) $(abspath $(TOP_BANK_FAST_LIB))" $(TOP_LAYER_ENV)
TOP_SETTINGS  = $(TOOL_SETTINGS) $(TOP_THREADS) $(DONT_USE) $(PLATFORM_DIR) $(TOP_LAYER_ENV)

# Pins of another top's floorplan, which a speed grade takes as they are
TOP_PIN_DEF ?=

# Die, banks, staging SRAMs, taps and pins
$(TOP_DIR)/2_1_floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_BANK_LEF) $(TOP_PIN_DEF) FORCE
	$(call hash_files,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_PIN_DEF) flow/load.tcl flow/obf/floorplan.tcl flow/obf/pins.tcl flow/obf/pins_from_def.tcl,$(TOP_SETTINGS) $(TOP_FLOORPLAN_ENV))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.hash
	$(call run_stage,2_1_floorplan,env $(TOP_PNR_ENV) $(TOP_FLOORPLAN_ENV) $(if $(TOP_PIN_DEF),PIN_DEF=$(abspath $(TOP_PIN_DEF))) \
	    IN_NETLIST=$(ROOT)/$(TOP_DIR)/1_synth.v \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/obf/floorplan.tcl)

# Scan flops and clock gates on scan_en
$(TOP_DIR)/2_2_scan.hash: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/scan_swap.tcl $(TOP_SDC),$(TOP_SETTINGS))

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_2_scan.hash
	$(call run_stage,2_2_scan,env $(TOP_PNR_ENV) IN_DB=$(ROOT)/$(TOP_DIR)/2_1_floorplan.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/scan_swap.tcl)

# Power grid: the floorplan's checkpoint
$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/2_2_scan.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/obf/pdn.tcl $(TOP_SDC),$(TOP_SETTINGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,env $(TOP_PNR_ENV) IN_DB=$(ROOT)/$(TOP_DIR)/2_2_scan.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/obf/pdn.tcl)

# Timing-driven placement, repair and legalization
# Placement is timed through the bank's placed views, so they are among its
# inputs. A revision with spare cells starts it from the database that holds
# them.
TOP_PLACE_START ?= $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/3_place.hash: $(TOP_PLACE_START) $(TOP_VIEWS) FORCE
	$(call hash_files,$< $(TOP_VIEWS) flow/load.tcl flow/obf/place.tcl flow/obf/scan_stitch.tcl $(TOP_SDC),$(TOP_SETTINGS) $(TOP_PLACE_ENV))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.hash
	$(call run_stage,3_place,env $(TOP_PNR_ENV) $(TOP_PLACE_ENV) IN_DB=$(ROOT)/$(TOP_PLACE_START) \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/obf/place.tcl)
	@grep -E "^(worst slack|tns)" $(TOP_DIR)/logs/3_place.log | tee $(TOP_DIR)/reports/3_place.slack

# Static drop from the bumps, with the placed cells and estimated macro power
$(TOP_DIR)/3_place_ir.txt: $(TOP_DIR)/3_place.odb flow/obf/ir.tcl
	$(call run_stage,ir,env $(TOP_PNR_ENV) $(TOP_IR_ENV) CORNERS=slow IN_DB=$(ROOT)/$(TOP_DIR)/3_place.odb \
	    $(PIN_CPUS) $(PNR_CMD) flow/obf/ir.tcl)
	@grep -h -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(TOP_DIR)/logs/ir.log | tee $@

# =============================================================================
# Routed bank views
# =============================================================================
# From the clock tree on, the banks are timed by the routed partition's views,
# whose clock pin carries the bank tree's insertion delay, so that the top's
# tree is balanced against it. Their LEF is the placed abstract's. The placed
# views above stay with floorplan and placement, which CI builds.

TOP_ROUTED_DIR      ?= $(BANK_DIR)/final
TOP_ROUTED_LEF       = $(TOP_ROUTED_DIR)/$(BANK).lef
TOP_ROUTED_LIBS      = $(foreach corner,slow typ fast,$(TOP_ROUTED_DIR)/$(BANK)_$(corner).lib)
TOP_BANK_GDS        ?= $(BANK_DIR)/6_final.gds
TOP_LATE_THREADS    ?= 6

TOP_LATE_ENV  = $(TOP_ENV) THREADS=$(TOP_LATE_THREADS) HOOK_DIR=$(PNR_TOP_HOOK_DIR) BANK_MASTER=$(BANK) SRAM_MASTER=$(TOP_SRAM) \
                MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(TOP_ROUTED_LEF))" MACRO_LIB_FILES="$(TOP_MACRO_LIB)" \
                SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(abspath $(TOP_ROUTED_DIR)/$(BANK)_slow.lib)" \
                TYP_LIB_FILES="$(TYP_LIB_FILES) $(abspath $(TOP_ROUTED_DIR)/$(BANK)_typ.lib)" \
                FAST_LIB_FILES="$(FAST_LIB_FILES) $(abspath $(TOP_ROUTED_DIR)/$(BANK)_fast.lib)" $(TOP_LAYER_ENV)
TOP_LATE_SETTINGS = $(TOOL_SETTINGS) $(TOP_LATE_THREADS) $(DONT_USE) $(PLATFORM_DIR) $(TOP_LAYER_ENV)

# =============================================================================
# Clock tree
# =============================================================================
# One tree for clk reaches the top's registers and the banks' clock pins,
# which count with their insertion delay; the staging SRAMs are hung on its
# leaves afterwards. pclk gets a tree of its own. Hold is padded 10 ps beyond
# zero, since the views read hold a few ps better than flat timing.

TOP_CTS_CLUSTER_SIZE     = 24
TOP_CTS_CLUSTER_DIAMETER = 40
TOP_SETUP_MARGIN         = 0
TOP_HOLD_MARGIN          = 10

TOP_CTS_ENV   = CLOCK_PORT=clk CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
                CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
                SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

# =============================================================================
# Routing
# =============================================================================
# Global routing keeps a quarter of each layer's tracks for the detailed
# router. Plain fillers of each threshold voltage, as in the bank.

TOP_ROUTING_ADJUSTMENT = 0.25
TOP_FILL_CELLS         = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

TOP_ROUTE_ENV = ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) FILL_CELLS="$(TOP_FILL_CELLS)" \
                SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

# =============================================================================
# Stages after placement
# =============================================================================

TOP_LATE_VIEWS = $(TOP_ROUTED_LEF) $(TOP_ROUTED_LIBS)

# Clock trees, SRAM clocks and repair at both corners
$(TOP_DIR)/4_cts.hash: $(TOP_DIR)/3_place.odb $(TOP_LATE_VIEWS) FORCE
	$(call hash_files,$< $(TOP_LATE_VIEWS) flow/load.tcl $(PNR_TOP_LATE_HOOKS) $(CTS_SCRIPTS) $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_CTS_ENV) $(PNR_CTS_ARGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.hash
	$(call run_stage,4_cts,env $(TOP_LATE_ENV) $(TOP_CTS_ENV) IN_DB=$(ROOT)/$(TOP_DIR)/3_place.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) $(CTS_SCRIPT))
	@cat $(TOP_DIR)/reports/4_cts_summary.txt

# Global route, repair on its wires and fillers
$(TOP_DIR)/5_1_grt.hash: $(TOP_DIR)/4_cts.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_TOP_LATE_HOOKS) flow/global_route.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.hash
	$(call run_stage,5_1_grt,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) IN_DB=$(ROOT)/$(TOP_DIR)/4_cts.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/global_route.tcl)
	@cat $(TOP_DIR)/reports/5_1_grt_summary.txt

# Detailed route, antennas and extracted timing
$(TOP_DIR)/5_2_route.hash: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_TOP_LATE_HOOKS) flow/detail_route.tcl flow/extract.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.hash
	$(call run_stage,5_2_route,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) IN_DB=$(ROOT)/$(TOP_DIR)/5_1_grt.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/detail_route.tcl)
	@cat $(TOP_DIR)/reports/5_2_route_summary.txt

# Hold repair on the extracted wires of the routed top. Detailed routing took
# up to 4 ps off the hold that repair before it had left (run top-route-4).
# Its margin is half the tree's, because at 10 ps it added 840 buffers for
# paths between 8.7 and 10 ps.
TOP_ECO_HOLD_MARGIN = 5

$(TOP_DIR)/5_3_eco.hash: $(TOP_DIR)/5_2_route.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_TOP_LATE_HOOKS) flow/eco.tcl flow/extract.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV) $(TOP_ECO_HOLD_MARGIN))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_eco.hash
	$(call run_stage,5_3_eco,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) IN_DB=$(ROOT)/$(TOP_DIR)/5_2_route.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/eco.tcl)
	@cat $(TOP_DIR)/reports/5_3_eco_summary.txt

# Final database, DEF, netlist and parasitics, timed at every corner. A
# metal-only revision starts it from its own change stage.
TOP_FINAL_START ?= $(TOP_DIR)/5_3_eco.odb

$(TOP_DIR)/6_final.hash: $(TOP_FINAL_START) FORCE
	$(call hash_files,$< flow/load.tcl flow/final.tcl flow/extract.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_ROUTE_ENV))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.hash
	$(call run_stage,6_final,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS="slow typ fast" \
	    IN_DB=$(ROOT)/$(TOP_FINAL_START) OUT_DB=$(ROOT)/$@ $(PIN_CPUS) $(PNR_CMD) flow/final.tcl)
	@$(PYTHON) flow/cell_report.py $(@:.odb=.v) --macros $(TOP_SRAM) $(BANK) --max-slvt $(MAX_SLVT_PCT) | tee $(TOP_DIR)/reports/6_final.cells
	@cat $(TOP_DIR)/reports/6_final_summary.txt

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb ;

# GDS: the routed DEF streamed with the kit's cells, banks and staging SRAMs
# as empty cells, then each bank's routed layout put into its cell. The kit
# has no layout of the staging SRAM, which stays an empty cell.
TOP_GDS_CELLS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_BANK_GDS) flow/gds.py flow/obf/merge_gds.py
	$(call run_stage,6_gds,$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py --def $< \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(abspath $(TOP_ROUTED_LEF)) \
	    --gds $(TOP_GDS_CELLS) --allow-empty '$(TOP_SRAM)|$(BANK)' --out $(TOP_DIR)/6_final_top.gds)
	$(call run_stage,6_merge,$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/obf/merge_gds.py --top $(TOP_DIR)/6_final_top.gds --cell $(TOP) \
	    --block $(BANK)=$(TOP_BANK_GDS) --library $(TOP_GDS_CELLS) --out $@)
	@grep -h -E '^(gds|merge):' $(TOP_DIR)/logs/6_gds.log $(TOP_DIR)/logs/6_merge.log

# Static drop of the routed top from its bumps
$(TOP_DIR)/6_final_ir.txt: $(TOP_DIR)/6_final.odb flow/obf/ir.tcl
	$(call run_stage,6_ir,env $(TOP_LATE_ENV) $(TOP_IR_ENV) CORNERS=slow IN_DB=$(ROOT)/$(TOP_DIR)/6_final.odb \
	    $(PIN_CPUS) $(PNR_CMD) flow/obf/ir.tcl)
	@grep -h -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(TOP_DIR)/logs/6_ir.log | tee $@

# =============================================================================
# Picture and floorplan check
# =============================================================================

# The picture is drawn in the build folder, where its log stays, and copied.
$(TOP_DIR)/obf_placed.png: $(TOP_DIR)/3_place.odb flow/obf/image.tcl
	$(call run_stage,image,env $(KIT_ENV) MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(TOP_BANK_LEF))" \
	    IN_DEF=$(ROOT)/$(TOP_DIR)/3_place.def OUT_IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN_CPUS) openroad -no_init -no_splash -exit flow/obf/image.tcl)

doc/images/obf_placed.png: $(TOP_DIR)/obf_placed.png
	@mkdir -p $(@D)
	cp $< $@

$(TOP_DIR)/obf_routed.png: $(TOP_DIR)/6_final.def flow/obf/image.tcl
	$(call run_stage,image_routed,env $(KIT_ENV) MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(TOP_ROUTED_LEF))" \
	    IN_DEF=$(ROOT)/$(TOP_DIR)/6_final.def OUT_IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN_CPUS) openroad -no_init -no_splash -exit flow/obf/image.tcl)

doc/images/obf_routed.png: $(TOP_DIR)/obf_routed.png
	@mkdir -p $(@D)
	cp $< $@

# The README's opening picture: the routed top cut to 640 pixels
doc/images/obf_routed_small.png: doc/images/obf_routed.png
	convert $< -resize 640x -colors 64 -strip PNG8:$@

# The placed levels have no signal wires: their items are not applicable
# there, and the routed check judges them on the routed DEFs.
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --top-def $(TOP_DIR)/3_place.def --bank-def $(BANK_DIR)/3_2_place.def \
                  --bank-floorplan-def $(BANK_DIR)/2_3_pdn.def --bank-lef $(TOP_BANK_LEF) \
                  --lef $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(BANK_MACRO_LEF) \
                  --settings flow/obf.mk flow/obf_bank.mk

$(TOP_DIR)/reports/check_floorplan.rpt: $(TOP_DIR)/3_place.odb $(BANK_DIR)/3_2_place.odb flow/check_floorplan.py FORCE
	@mkdir -p $(@D)
	$(CHECK_FLOORPLAN) > $@ || { cat $@; exit 1; }
	@cat $@

$(TOP_DIR)/reports/check_floorplan_routed.rpt: $(TOP_DIR)/6_final.def $(BANK_DIR)/6_final.def flow/check_floorplan.py FORCE
	@mkdir -p $(@D)
	$(CHECK_FLOORPLAN) --routed-top-def $(TOP_DIR)/6_final.def --routed-bank-def $(BANK_DIR)/6_final.def > $@ || { cat $@; exit 1; }
	@cat $@

# The routed check must fail on the routed bank with one signal wire moved
# from its layer to M7, above the bank's highest routing layer.
CHECK_ROUTED_FAULT_DIR = $(TOP_DIR)/check_routed_fault

.PHONY: top-check-routed top-check-routed-fault
top-check-routed: $(TOP_DIR)/reports/check_floorplan_routed.rpt

top-check-routed-fault: $(TOP_DIR)/6_final.def $(BANK_DIR)/6_final.def
	@mkdir -p $(CHECK_ROUTED_FAULT_DIR)
	$(PYTHON) tests/cases/def_high_wire.py --def $(BANK_DIR)/6_final.def --layer M7 --out $(CHECK_ROUTED_FAULT_DIR)/bank_high_wire.def
	@status=0; $(CHECK_FLOORPLAN) --routed-top-def $(TOP_DIR)/6_final.def --routed-bank-def $(CHECK_ROUTED_FAULT_DIR)/bank_high_wire.def \
	    > $(CHECK_ROUTED_FAULT_DIR)/check.rpt || status=$$?; \
	grep -E '^(FAIL|N/A)|passed, ' $(CHECK_ROUTED_FAULT_DIR)/check.rpt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL bank/layers/signal_wires: .*above M6' $(CHECK_ROUTED_FAULT_DIR)/check.rpt; then \
	    echo "top-check-routed-fault: the wire on M7 was not found (exit $$status)"; exit 1; fi
	@echo "top-check-routed-fault: the bank's wire above M6 was refused, as it must be"

.PHONY: top-floorplan top-place top-ir top-image top-check top-cts top-route top-eco top-final top-gds top-final-ir top-image-routed
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place:     $(TOP_DIR)/3_place.odb
top-ir:        $(TOP_DIR)/3_place_ir.txt
top-image:     doc/images/obf_placed.png
top-check:     $(TOP_DIR)/reports/check_floorplan.rpt
top-cts:       $(TOP_DIR)/4_cts.odb
top-route:     $(TOP_DIR)/5_2_route.odb
top-eco:       $(TOP_DIR)/5_3_eco.odb
top-final:     $(TOP_DIR)/6_final.odb
top-gds:       $(TOP_DIR)/6_final.gds
top-final-ir:  $(TOP_DIR)/6_final_ir.txt
top-image-routed: doc/images/obf_routed.png doc/images/obf_routed_small.png

floorplan: top-floorplan
place:     top-place
ci-flow:   top-check

# =============================================================================
# Hand-off views of the top
# =============================================================================
# LEF and one timing view a corner from the routed top, each corner in a
# session of its own, from the constraints without the port driver.

TOP_VIEW_DIR = $(TOP_DIR)/views

$(TOP_DIR)/abstract.sdc: $(TOP_SDC) constraints/$(TOP).sdc
	@mkdir -p $(@D)
	$(call abstract_sdc,$<,$@)

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_DIR)/6_final.odb $(TOP_DIR)/abstract.sdc flow/abstract.tcl flow/extract.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_slow,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS=slow SDC_FILE=$(ROOT)/$(TOP_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(TOP_DIR)/6_final.odb OUT_LEF=$(ROOT)/$@ \
	    OUT_LIB=$(ROOT)/$(@D)/$(TOP)_slow.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,views_typ,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS=typ SDC_FILE=$(ROOT)/$(TOP_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(TOP_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(TOP)_typ.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,views_fast,env $(TOP_LATE_ENV) $(TOP_ROUTE_ENV) CORNERS=fast SDC_FILE=$(ROOT)/$(TOP_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(TOP_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(TOP)_fast.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)

.PHONY: top-views views
top-views: $(TOP_VIEW_DIR)/$(TOP).lef
views:     top-gds top-views bank-layout

# =============================================================================
# Worst paths of the routed top
# =============================================================================
# Hold at the fast corner and setup at the slow one, each corner in a session
# of its own, overall and at the banks' pins, with the units that each path
# crosses.

TOP_PATHS_DB   ?= $(TOP_DIR)/6_final.odb
TOP_PATHS_SPEF ?= $(TOP_DIR)/6_final.spef
TOP_PATHS_DIR  ?= $(TOP_DIR)/reports

$(TOP_PATHS_DIR)/paths_hold.rpt: $(TOP_PATHS_DB) $(TOP_PATHS_SPEF) flow/obf/paths.tcl
	$(call run_stage,paths_hold,env $(TOP_LATE_ENV) CORNERS=fast PATH_SIDE=min PATH_COUNT=5 \
	    IN_DB=$(abspath $(TOP_PATHS_DB)) IN_SPEF=$(abspath $(TOP_PATHS_SPEF)) \
	    OUT_REPORT=$(abspath $@) $(PIN_CPUS) $(PNR_CMD) flow/obf/paths.tcl)

$(TOP_PATHS_DIR)/paths_setup.rpt: $(TOP_PATHS_DB) $(TOP_PATHS_SPEF) flow/obf/paths.tcl
	$(call run_stage,paths_setup,env $(TOP_LATE_ENV) CORNERS=slow PATH_SIDE=max PATH_COUNT=10 \
	    IN_DB=$(abspath $(TOP_PATHS_DB)) IN_SPEF=$(abspath $(TOP_PATHS_SPEF)) \
	    OUT_REPORT=$(abspath $@) $(PIN_CPUS) $(PNR_CMD) flow/obf/paths.tcl)

.PHONY: top-paths
top-paths: $(TOP_PATHS_DIR)/paths_hold.rpt $(TOP_PATHS_DIR)/paths_setup.rpt
	@cat $^

# Any script on a routed top database with its parasitics, for study:
# make top-run SCRIPT=x.tcl [TOP_RUN_DB=6_final] [CORNERS=slow]
TOP_RUN_DB ?= 6_final
.PHONY: top-run
top-run:
	@env $(TOP_LATE_ENV) CORNERS="$(or $(CORNERS),slow fast)" IN_DB=$(ROOT)/$(TOP_DIR)/$(TOP_RUN_DB).odb \
	    IN_SPEF=$(ROOT)/$(TOP_DIR)/$(TOP_RUN_DB).spef $(PIN_CPUS) $(PNR_CMD) $(SCRIPT)
