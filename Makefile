# =============================================================================
# Makefile : Nathdwara-OBF implementation flow
# =============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DEFAULT_GOAL  := help
.DELETE_ON_ERROR:

ROOT           := $(CURDIR)
BUILD          := build
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS        ?= 8
CPUS           ?=
PIN_CPUS        = $(if $(CPUS),taskset -c $(CPUS))

include tools/tools.mk
include flow/obf_bank.mk

# =============================================================================
# Kit
# =============================================================================
# ASAP7 is read where it lies. RVT is named first because the constraints'
# port driver (BUFx2_ASAP7_75t_R) comes from it.

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         = $(PLATFORM_DIR)/lef
VT_TAGS         = R L SL

corner_libs     = $(foreach vt,$(VT_TAGS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIB_FILES  = $(strip $(call corner_libs,SS))
FAST_LIB_FILES  = $(strip $(call corner_libs,FF))
TYP_LIB_FILES   = $(strip $(call corner_libs,TT))
TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS         = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of the netlist: the kit's small cells with poor pin access,
# scan flops (swapped in after the floorplan) and the flops without a scan twin.
DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Largest share of SLVT cells, in percent of standard cells
MAX_SLVT_PCT    = 32

# =============================================================================
# Stage machinery
# =============================================================================
# A stage reruns when the content of its inputs or settings changes: its .hash
# file is rewritten only when the hash differs, and the stage depends on it.

FORCE:

# $(call hash_files,FILES,SETTINGS)
define hash_files
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# Constraints for a timing view: the files that they read from constraints/
# written in where they are read, at any depth, and the port driver left out.
# $(call abstract_sdc,SDC,OUT)
abstract_sdc = awk 'function put(file,   line, word) { while ((getline line < file) > 0) { split(line, word); \
                   if (word[1] == "source" && word[2] ~ /^constraints\//) put(word[2]); else print line } close(file) } \
                   BEGIN { put(ARGV[1]); exit }' $(1) | grep -v '^\s*set_driving_cell' > $(2)

# $(call run_stage,LOG,COMMAND)
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "run: $(1)"
	@start=$$(date +%s); \
	if ! ( cd $(ROOT) && $(2) ) > $(@D)/logs/$(1).log 2>&1; then \
	    tail -n 40 $(@D)/logs/$(1).log; echo "failed: $(1) (log $(@D)/logs/$(1).log)"; exit 1; \
	fi; \
	echo "done: $(1) in $$(( $$(date +%s) - start )) s"
endef

KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
          SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
          TYP_LIB_FILES="$(TYP_LIB_FILES)" THREADS=$(THREADS) $(TOOL_ENV)

# =============================================================================
# Bank partition: obf_bank
# =============================================================================

BANK_RTL       ?= $(shell $(PYTHON) flow/rtl_files.py --top $(BANK) rtl/*.sv 2>/dev/null)
BANK_MACRO_LIB  = $(LIB_DIR)/$(BANK_SRAM).lib
BANK_MACRO_LEF  = $(LEF_DIR)/$(BANK_SRAM).lef

BANK_ENV = $(KIT_ENV) DESIGN=$(BANK) SDC_FILE=$(ROOT)/$(BANK_SDC) SIGNOFF_MODE=func \
           MACRO_LEFS="$(BANK_MACRO_LEF)" MACRO_LIB_FILES="$(BANK_MACRO_LIB)" \
           RESULTS_DIR=$(ROOT)/$(BANK_DIR) REPORTS_DIR=$(ROOT)/$(BANK_DIR)/reports \
           DONT_USE_CELLS="$(DONT_USE)" $(BANK_LAYER_ENV)

BANK_SETTINGS = $(TOOL_SETTINGS) $(THREADS) $(DONT_USE) $(PLATFORM_DIR) $(BANK_LAYER_ENV)

# Synthesis
$(BANK_DIR)/1_synth.hash: $(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT) FORCE
	@test -n "$(BANK_RTL)" || { echo "no RTL for $(BANK)"; exit 1; }
	$(call hash_files,$(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT),$(BANK_SETTINGS) $(BANK_RESETS) $(BANK_RTL))

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/1_synth.hash
	$(call run_stage,1_synth,env $(BANK_ENV) RTL_FILES="$(BANK_RTL)" SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESETS="$(BANK_RESETS)" SYNTH_NETLIST=$(ROOT)/$@ \
	    SYNTH_STAGES_DIR=$(ROOT)/$(BANK_DIR)/synth_stages $(PIN_CPUS) $(SYNTH_CMD))
	@$(PYTHON) flow/cell_report.py $@ --macros $(BANK_SRAM) --max-slvt $(MAX_SLVT_PCT) | tee $(BANK_DIR)/reports/1_synth.cells

# Floorplan, scan swap and power grid
# Pins of another bank's floorplan, which a revision takes as they are
BANK_PIN_DEF ?=

$(BANK_DIR)/2_1_floorplan.hash: $(BANK_DIR)/1_synth.v $(BANK_PIN_DEF) FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_HOOK_FILES) flow/floorplan_bank.tcl flow/obf/pins_from_def.tcl $(BANK_SDC) $(BANK_PIN_DEF),$(BANK_SETTINGS) $(BANK_FLOORPLAN_ENV))

$(BANK_DIR)/2_1_floorplan.odb: $(BANK_DIR)/2_1_floorplan.hash
	$(call run_stage,2_1_floorplan,env $(BANK_ENV) $(BANK_FLOORPLAN_ENV) $(if $(BANK_PIN_DEF),PIN_DEF=$(abspath $(BANK_PIN_DEF))) \
	    IN_NETLIST=$(ROOT)/$(BANK_DIR)/1_synth.v \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/floorplan_bank.tcl)

$(BANK_DIR)/2_2_scan.hash: $(BANK_DIR)/2_1_floorplan.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_HOOK_FILES) flow/scan_swap.tcl $(BANK_SDC),$(BANK_SETTINGS))

$(BANK_DIR)/2_2_scan.odb: $(BANK_DIR)/2_2_scan.hash
	$(call run_stage,2_2_scan,env $(BANK_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/2_1_floorplan.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/scan_swap.tcl)

$(BANK_DIR)/2_3_pdn.hash: $(BANK_DIR)/2_2_scan.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_HOOK_FILES) flow/pdn_bank.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_PDN_ENV))

$(BANK_DIR)/2_3_pdn.odb: $(BANK_DIR)/2_3_pdn.hash
	$(call run_stage,2_3_pdn,env $(BANK_ENV) $(BANK_PDN_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/2_2_scan.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/pdn_bank.tcl)

# Placement: timing-driven global placement, then repair and legalization.
# A revision with spare cells starts it from the database that holds them.
BANK_PLACE_START ?= $(BANK_DIR)/2_3_pdn.odb

$(BANK_DIR)/3_1_gplace.hash: $(BANK_PLACE_START) FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_HOOK_FILES) flow/place.tcl flow/obf/scan_stitch.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_PLACE_ENV))

$(BANK_DIR)/3_1_gplace.odb: $(BANK_DIR)/3_1_gplace.hash
	$(call run_stage,3_1_gplace,env $(BANK_ENV) $(BANK_PLACE_ENV) IN_DB=$(ROOT)/$(BANK_PLACE_START) \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/place.tcl)

$(BANK_DIR)/3_2_place.hash: $(BANK_DIR)/3_1_gplace.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_HOOK_FILES) flow/repair.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_REPAIR_ENV))

$(BANK_DIR)/3_2_place.odb: $(BANK_DIR)/3_2_place.hash
	$(call run_stage,3_2_place,env $(BANK_ENV) $(BANK_REPAIR_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/3_1_gplace.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) OUT_NETLIST=$(ROOT)/$(@:.odb=.v) \
	    $(PIN_CPUS) $(PNR_CMD) flow/repair.tcl)
	@$(PYTHON) flow/cell_report.py $(@:.odb=.v) --macros $(BANK_SRAM) --max-slvt $(MAX_SLVT_PCT) | tee $(BANK_DIR)/reports/3_2_place.cells

# Abstract for the top: LEF and one timing view a corner, each corner in a
# session of its own, from constraints without the port driver.
$(BANK_DIR)/abstract.sdc: $(BANK_SDC) constraints/$(BANK).sdc
	@mkdir -p $(@D)
	$(call abstract_sdc,$<,$@)

$(BANK_DIR)/abstract.hash: $(BANK_DIR)/3_2_place.odb $(BANK_DIR)/abstract.sdc FORCE
	$(call hash_files,$(BANK_DIR)/3_2_place.odb $(BANK_DIR)/abstract.sdc flow/load.tcl $(PNR_HOOK_FILES) flow/abstract.tcl flow/extract.tcl,$(BANK_SETTINGS))

$(BANK_DIR)/$(BANK).lef: $(BANK_DIR)/abstract.hash
	$(call run_stage,abstract_slow,env $(BANK_ENV) CORNERS=slow SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    IN_DB=$(ROOT)/$(BANK_DIR)/3_2_place.odb OUT_LEF=$(ROOT)/$@ \
	    OUT_LIB=$(ROOT)/$(BANK_DIR)/$(BANK)_slow.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,abstract_typ,env $(BANK_ENV) CORNERS=typ SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    IN_DB=$(ROOT)/$(BANK_DIR)/3_2_place.odb \
	    OUT_LIB=$(ROOT)/$(BANK_DIR)/$(BANK)_typ.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,abstract_fast,env $(BANK_ENV) CORNERS=fast SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    IN_DB=$(ROOT)/$(BANK_DIR)/3_2_place.odb \
	    OUT_LIB=$(ROOT)/$(BANK_DIR)/$(BANK)_fast.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)

$(BANK_DIR)/$(BANK)_slow.lib $(BANK_DIR)/$(BANK)_typ.lib $(BANK_DIR)/$(BANK)_fast.lib: $(BANK_DIR)/$(BANK).lef ;

# Clock tree and repair at both corners. A revision may run a script of its
# own, which reads the base's.
CTS_SCRIPT  ?= flow/cts.tcl
CTS_SCRIPTS  = $(sort $(CTS_SCRIPT) flow/cts.tcl)

$(BANK_DIR)/4_cts.hash: $(BANK_DIR)/3_2_place.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_LATE_HOOKS) $(CTS_SCRIPTS) $(BANK_SDC),$(BANK_SETTINGS) $(BANK_CTS_ENV) $(PNR_CTS_ARGS))

$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/4_cts.hash
	$(call run_stage,4_cts,env $(BANK_ENV) $(BANK_CTS_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/3_2_place.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) $(CTS_SCRIPT))
	@cat $(BANK_DIR)/reports/4_cts_summary.txt

# Global route, repair on its wires and fillers
$(BANK_DIR)/5_1_grt.hash: $(BANK_DIR)/4_cts.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_LATE_HOOKS) flow/global_route.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_ROUTE_ENV))

$(BANK_DIR)/5_1_grt.odb: $(BANK_DIR)/5_1_grt.hash
	$(call run_stage,5_1_grt,env $(BANK_ENV) $(BANK_ROUTE_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/4_cts.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/global_route.tcl)
	@cat $(BANK_DIR)/reports/5_1_grt_summary.txt

# Detailed route
$(BANK_DIR)/5_2_route.hash: $(BANK_DIR)/5_1_grt.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_LATE_HOOKS) flow/detail_route.tcl flow/extract.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_ROUTE_ENV))

$(BANK_DIR)/5_2_route.odb: $(BANK_DIR)/5_2_route.hash
	$(call run_stage,5_2_route,env $(BANK_ENV) $(BANK_ROUTE_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/5_1_grt.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/detail_route.tcl)
	@cat $(BANK_DIR)/reports/5_2_route_summary.txt

# Timing repair on the routed bank, on extracted wires
$(BANK_DIR)/5_3_eco.hash: $(BANK_DIR)/5_2_route.odb FORCE
	$(call hash_files,$< flow/load.tcl $(PNR_LATE_HOOKS) flow/eco.tcl flow/extract.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_ROUTE_ENV))

$(BANK_DIR)/5_3_eco.odb: $(BANK_DIR)/5_3_eco.hash
	$(call run_stage,5_3_eco,env $(BANK_ENV) $(BANK_ROUTE_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/5_2_route.odb \
	    OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) $(PIN_CPUS) $(PNR_CMD) flow/eco.tcl)
	@cat $(BANK_DIR)/reports/5_3_eco_summary.txt

# Final database, DEF, netlist and parasitics, timed at every corner
$(BANK_DIR)/6_final.hash: $(BANK_DIR)/5_3_eco.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/final.tcl flow/extract.tcl $(BANK_SDC),$(BANK_SETTINGS) $(BANK_ROUTE_ENV))

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/6_final.hash
	$(call run_stage,6_final,env $(BANK_ENV) $(BANK_ROUTE_ENV) CORNERS="slow typ fast" \
	    IN_DB=$(ROOT)/$(BANK_DIR)/5_3_eco.odb OUT_DB=$(ROOT)/$@ $(PIN_CPUS) $(PNR_CMD) flow/final.tcl)
	@$(PYTHON) flow/cell_report.py $(@:.odb=.v) --macros $(BANK_SRAM) --max-slvt $(MAX_SLVT_PCT) | tee $(BANK_DIR)/reports/6_final.cells
	@cat $(BANK_DIR)/reports/6_final_summary.txt

$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v: $(BANK_DIR)/6_final.odb ;

# GDS: the routed DEF streamed by KLayout with the kit's layer map, cells kept
# as instances of the kit's layouts. The SRAM has no layout in the kit and
# stays an empty cell.
BANK_GDS_CELLS  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.def flow/gds.py
	$(call run_stage,6_gds,$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py --def $< \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(BANK_MACRO_LEF) \
	    --gds $(BANK_GDS_CELLS) --allow-empty '$(BANK_SRAM)' --out $@)
	@grep '^gds:' $(BANK_DIR)/logs/6_gds.log

# Views of the routed bank for the top, each corner in a session of its own
BANK_FINAL_DIR  = $(BANK_DIR)/final

$(BANK_FINAL_DIR)/$(BANK).lef: $(BANK_DIR)/6_final.odb $(BANK_DIR)/abstract.sdc flow/abstract.tcl flow/extract.tcl
	@mkdir -p $(@D)
	$(call run_stage,final_abstract_slow,env $(BANK_ENV) CORNERS=slow SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(BANK_DIR)/6_final.odb OUT_LEF=$(ROOT)/$@ \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_slow.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,final_abstract_typ,env $(BANK_ENV) CORNERS=typ SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(BANK_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_typ.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)
	$(call run_stage,final_abstract_fast,env $(BANK_ENV) CORNERS=fast SDC_FILE=$(ROOT)/$(BANK_DIR)/abstract.sdc \
	    CLOCK_TREE_BUILT=1 IN_DB=$(ROOT)/$(BANK_DIR)/6_final.odb \
	    OUT_LIB=$(ROOT)/$(@D)/$(BANK)_fast.lib $(PIN_CPUS) $(PNR_CMD) flow/abstract.tcl)

$(BANK_FINAL_DIR)/$(BANK)_slow.lib $(BANK_FINAL_DIR)/$(BANK)_typ.lib $(BANK_FINAL_DIR)/$(BANK)_fast.lib: $(BANK_FINAL_DIR)/$(BANK).lef ;

# Flow check: constraints, macros and supplies of the placed bank
$(BANK_DIR)/reports/check_flow.rpt: $(BANK_DIR)/3_2_place.odb flow/check_flow.tcl FORCE
	$(call run_stage,check_flow,env $(BANK_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/3_2_place.odb SRAM_MASTER=$(BANK_SRAM) \
	    CHECK_REPORT=$(ROOT)/$@ $(PIN_CPUS) $(PNR_CMD) flow/check_flow.tcl)
	@cat $@

# The flow check on faulty input must fail: a moved and turned SRAM, a tap off
# VDD, a constraint that matches nothing and an output without a delay.
.PHONY: bank-check-faults
bank-check-faults: $(BANK_DIR)/3_2_place.odb
	@env $(BANK_ENV) IN_DB=$(ROOT)/$< FAULT_DB=$(ROOT)/$(BANK_DIR)/check_faults.odb \
	    $(PNR_CMD) tests/cases/check_flow_faults.tcl > $(BANK_DIR)/logs/check_faults.log 2>&1
	@if env $(BANK_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/check_faults.odb SDC_FILE=tests/cases/check_flow_unmatched.sdc \
	    SRAM_MASTER=$(BANK_SRAM) CHECK_REPORT=$(ROOT)/$(BANK_DIR)/reports/check_faults.rpt \
	    $(PNR_CMD) flow/check_flow.tcl >> $(BANK_DIR)/logs/check_faults.log 2>&1; then \
	    echo "the flow check passed a faulty bank"; exit 1; fi
	@grep FAIL $(BANK_DIR)/reports/check_faults.rpt
	@for kind in sdc constrained macros supply; do \
	    grep -q "^FAIL $$kind:" $(BANK_DIR)/reports/check_faults.rpt || { echo "no $$kind finding"; exit 1; }; done
	@echo "the flow check failed on every planted fault"

# A row of runs/runs.csv for the last synthesis and placement of each level:
# make record RUN=name
RECORD_TABLE  ?= runs/runs.csv
RECORD_COMMIT ?=
RECORD_ARGS    = --table $(RECORD_TABLE) $(if $(RECORD_COMMIT),--commit $(RECORD_COMMIT))
.PHONY: record
record:
	@test -n "$(RUN)" || { echo "give RUN=name"; exit 1; }
	$(PYTHON) flow/record_run.py $(RECORD_ARGS) --run $(RUN) --level $(BANK) --stage synth \
	    --cells $(BANK_DIR)/reports/1_synth.cells --command "make bank-synth" \
	    --inputs Makefile flow/*.tcl flow/*.py flow/obf_bank.mk tools constraints $(BANK_RTL)
	$(PYTHON) flow/record_run.py $(RECORD_ARGS) --run $(RUN) --level $(BANK) --stage place \
	    --summary $(BANK_DIR)/reports/3_2_place_summary.txt --cells $(BANK_DIR)/reports/3_2_place.cells \
	    --placement-log $(BANK_DIR)/logs/3_1_gplace.log --command "make bank-place" \
	    --inputs Makefile flow/*.tcl flow/*.py flow/obf_bank.mk tools constraints $(BANK_RTL)
	$(PYTHON) flow/record_run.py $(RECORD_ARGS) --run $(RUN) --level $(TOP) --stage synth \
	    --cells $(TOP_DIR)/reports/1_synth.cells --command "make top-synth TOP_BANK_VIEW=$(TOP_BANK_VIEW)" \
	    --inputs Makefile flow/*.tcl flow/*.py flow/obf_bank.mk tools constraints $(TOP_RTL)

# A clean run of a commit, built apart in the bank's folder and recorded:
# make snapshot RUN=name [COMMIT=HEAD]
COMMIT   ?= HEAD
SNAPSHOT  = $(BANK_DIR)/snapshots/$(RUN)
.PHONY: snapshot
snapshot:
	@test -n "$(RUN)" || { echo "give RUN=name"; exit 1; }
	rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT)
	git archive $(COMMIT) | tar -x -C $(SNAPSHOT)
	$(MAKE) -C $(SNAPSHOT) bank-place bank-check equivalence top-synth THREADS=$(THREADS) CPUS=$(CPUS)
	$(MAKE) -C $(SNAPSHOT) record RUN=$(RUN) RECORD_TABLE=$(ROOT)/runs/runs.csv \
	    RECORD_COMMIT=$$(git rev-parse --short $(COMMIT))

# Any script on a bank database, for study: make bank-run SCRIPT=x.tcl DB=3_2_place
DB ?= 3_2_place
.PHONY: bank-run
bank-run:
	@env $(BANK_ENV) IN_DB=$(ROOT)/$(BANK_DIR)/$(DB).odb $(PIN_CPUS) $(PNR_CMD) $(SCRIPT)

# Picture of a bank DEF: make bank-picture DB=3_2_place
OPENROAD ?= openroad
.PHONY: bank-picture
bank-picture:
	@env $(BANK_ENV) IN_DEF=$(ROOT)/$(BANK_DIR)/$(DB).def OUT_PNG=$(ROOT)/$(BANK_DIR)/reports/$(DB).png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BANK_DIR)/logs/picture.log 2>&1
	@echo "picture: $(BANK_DIR)/reports/$(DB).png"

# The routed bank's picture for the documents, cut to 900 pixels and 64 colours
.PHONY: bank-image
bank-image: $(BANK_DIR)/6_final.def
	$(MAKE) bank-picture DB=6_final
	@mkdir -p doc/images
	convert $(BANK_DIR)/reports/6_final.png -resize 900x -colors 64 -strip PNG8:doc/images/obf_bank_routed.png

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-check
bank-synth:     $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_3_pdn.odb
bank-place:     $(BANK_DIR)/3_2_place.odb
bank-abstract:  $(BANK_DIR)/$(BANK).lef
bank-check:     $(BANK_DIR)/reports/check_flow.rpt

.PHONY: bank-cts bank-route bank-eco bank-final bank-gds bank-views bank-layout
bank-cts:       $(BANK_DIR)/4_cts.odb
bank-route:     $(BANK_DIR)/5_2_route.odb
bank-eco:       $(BANK_DIR)/5_3_eco.odb
bank-final:     $(BANK_DIR)/6_final.odb
bank-gds:       $(BANK_DIR)/6_final.gds
bank-views:     $(BANK_FINAL_DIR)/$(BANK).lef
bank-layout:    bank-gds bank-views

# =============================================================================
# Top: obf
# =============================================================================
# The top is synthesized with the bank as a black box, timed by the bank's
# slow view when TOP_BANK_VIEW=abstract.

TOP             = obf
TOP_DIR         = $(BUILD)/obf
TOP_SDC         = constraints/obf.sdc
TOP_SRAM        = fakeram7_64x256
TOP_RESETS      = rst_n presetn
TOP_BANK_VIEW  ?= blackbox
TOP_RTL        ?= $(shell $(PYTHON) flow/rtl_files.py --top $(TOP) --box $(BANK) rtl/*.sv 2>/dev/null)
TOP_MACRO_LIB   = $(LIB_DIR)/$(TOP_SRAM).lib
TOP_MACRO_LEF   = $(LEF_DIR)/$(TOP_SRAM).lef
TOP_BANK_LIB    = $(if $(filter abstract,$(TOP_BANK_VIEW)),$(BANK_DIR)/$(BANK)_slow.lib)

TOP_ENV = $(KIT_ENV) DESIGN=$(TOP) SDC_FILE=$(ROOT)/$(TOP_SDC) SIGNOFF_MODE=func \
          RESULTS_DIR=$(ROOT)/$(TOP_DIR) REPORTS_DIR=$(ROOT)/$(TOP_DIR)/reports \
          DONT_USE_CELLS="$(DONT_USE)"

$(TOP_DIR)/1_synth.hash: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_LIB) FORCE
	@test -n "$(TOP_RTL)" || { echo "no RTL for $(TOP)"; exit 1; }
	$(call hash_files,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_LIB),$(TOOL_SETTINGS) $(THREADS) $(DONT_USE) $(TOP_RESETS) $(TOP_RTL))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	$(call run_stage,1_synth,env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	    MACRO_LIB_FILES="$(TOP_MACRO_LIB) $(addprefix $(ROOT)/,$(TOP_BANK_LIB))" SYNTH_BLACKBOXES=$(BANK) \
	    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESETS="$(TOP_RESETS)" SYNTH_NETLIST=$(ROOT)/$@ \
	    SYNTH_STAGES_DIR=$(ROOT)/$(TOP_DIR)/synth_stages $(PIN_CPUS) $(SYNTH_CMD))
	@$(PYTHON) flow/cell_report.py $@ --macros $(TOP_SRAM) $(BANK) --max-slvt $(MAX_SLVT_PCT) | tee $(TOP_DIR)/reports/1_synth.cells

.PHONY: top-synth
top-synth: $(TOP_DIR)/1_synth.v

# =============================================================================
# Equivalence of the bank's placed netlist with its RTL
# =============================================================================
# Compared in functional mode (scan_en at 0) without the scan outputs, which
# the chains will drive.

$(BANK_DIR)/equivalence.done: $(BANK_DIR)/3_2_place.odb $(EQUIV_SCRIPT) $(EQUIV_JOB)
	$(call run_stage,equivalence,env $(TOOL_ENV) THREADS=$(THREADS) PYTHON=$(PYTHON) $(PIN_CPUS) \
	    $(EQUIV_SCRIPT) $(BANK_DIR)/equivalence $(BANK) $(ROOT)/$(BANK_DIR)/3_2_place.v $(ROOT)/$(BANK_DIR)/synth_stages \
	    "$(SLOW_LIB_FILES) $(BANK_MACRO_LIB)" clk "scan_en=0" scan_out $(addprefix $(ROOT)/,$(BANK_RTL)))
	@touch $@

.PHONY: equivalence
equivalence: $(BANK_DIR)/equivalence.done

# The proof must fail on the placed netlist with its first AND2 turned into
# an OR2.
.PHONY: equivalence-fault
equivalence-fault: $(BANK_DIR)/3_2_place.odb
	sed '0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/' $(BANK_DIR)/3_2_place.v > $(BANK_DIR)/equivalence_fault.v
	@status=0; env $(TOOL_ENV) THREADS=$(THREADS) PYTHON=$(PYTHON) $(PIN_CPUS) \
	    $(EQUIV_SCRIPT) $(BANK_DIR)/equivalence_fault $(BANK) $(ROOT)/$(BANK_DIR)/equivalence_fault.v $(ROOT)/$(BANK_DIR)/synth_stages \
	    "$(SLOW_LIB_FILES) $(BANK_MACRO_LIB)" clk "scan_en=0" scan_out $(addprefix $(ROOT)/,$(BANK_RTL)) \
	    > $(BANK_DIR)/logs/equivalence_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence-fault: exit $$status, where only 1 (not equal) shows the fault found"; exit 1; \
	fi
	@tail -n 1 $(BANK_DIR)/logs/equivalence_fault.log
	@echo "equivalence-fault: the changed netlist was refused, as it must be"

# =============================================================================
# Groups and CI
# =============================================================================
# flow/obf.mk adds the top's floorplan and placement to these groups.

# Sign-off's early checks of constraints and taps on the placed bank; the
# top's stages add its own to the group.
SIGNOFF ?= signoff

# Each level's sign-off configuration and the folder of its whole run. A
# speed grade names its own (flow/grade.mk).
BANK_CONFIG  ?= signoff/$(BANK).toml
TOP_CONFIG   ?= signoff/$(TOP).toml
BANK_RUN_DIR ?= $(BUILD)/signoff/$(BANK)
TOP_RUN_DIR  ?= $(BUILD)/signoff/$(TOP)

.PHONY: early bank-early
bank-early: $(BANK_DIR)/3_2_place.odb
	$(SIGNOFF) run $(BANK_CONFIG) --early $(BANK_DIR)/3_2_place.def --out $(BANK_RUN_DIR).early

# The top reads the bank by the abstract of the placed partition.
.PHONY: top-early
top-early: top-place bank-abstract
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_DIR)/3_place.def --out $(TOP_RUN_DIR).early

early: bank-early top-early

.PHONY: synth floorplan place ci-flow
synth:     bank-synth top-synth
floorplan: bank-floorplan
place:     bank-place

ci-flow: bank-place bank-check

-include flow/obf.mk
-include flow/budget.mk
-include model/model.mk
-include tests/traces/traces.mk
-include tests/signoff.mk
-include tests/flat/flat.mk
-include tests/elab/elab.mk
-include tests/cells/cells.mk
-include tests/eco/eco_tests.mk
-include eco/eco.mk
-include flow/eco.mk
-include tests/eco_signoff.mk
-include tests/dropin/dropin.mk
-include tests/boundary/boundary.mk
-include flow/handoff.mk
-include flow/grade.mk
-include flow/revb.mk
-include flow/revb1.mk
-include flow/lp.mk
-include tests/spares/spares.mk
-include tests/mask/mask.mk
-include tests/mutants/mutants.mk
include tests/axi/axi.mk

# =============================================================================
# Sign-off
# =============================================================================
# Every level is rebuilt to GDS, the bank is signed off first, then the top on
# the bank's routed views, then the project's own checks (signoff-own: scan
# shift, four-state reset check, flat timing). Each run has a folder of its
# own, since a run empties its folder.

SIGNOFF_JOBS ?= 4

# Every sign-off run, from any revision's make, holds a slot of its kind
# (flow/release/run_slot.sh): at most two top-level runs and three bank runs
# go at once, which keeps the machine within its 48 GB.
SIGNOFF_SLOT_DIR ?= $(ROOT)/build/.signoff-slots
TOP_SLOT          = flow/release/run_slot.sh $(SIGNOFF_SLOT_DIR)/top 2
BANK_SLOT         = flow/release/run_slot.sh $(SIGNOFF_SLOT_DIR)/bank 3

# A layout that moves the main figures beyond 2% is judged against its own
# figures only with SIGNOFF_RECORD=--record, which rewrites runs/signoff.csv
# for the commit that follows.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-bank signoff-top
signoff-bank: bank-layout
	$(BANK_SLOT) $(SIGNOFF) run $(BANK_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BANK_RUN_DIR)

signoff-top: signoff-bank top-gds
	$(TOP_SLOT) $(SIGNOFF) run $(TOP_CONFIG) -D bank_views=$(BANK_FINAL_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_RUN_DIR)

# The levels' static drops add, and their sum is held to 3% a rail.
.PHONY: ir-sum
ir-sum: signoff-top
	$(PYTHON) tests/ir/ir_sum.py --limit 3.0 $(BANK_RUN_DIR)/report.json $(TOP_RUN_DIR)/report.json

signoff-own: latency

# Both revisions. The change order starts from the base's routed databases,
# so its stages wait for the base layouts, and with make -j the two
# revisions' sign-off runs go side by side (make -k -j 3 signoff).
.PHONY: signoff-base
signoff-base: signoff-top ir-sum signoff-own

$(ECO_BANK_DIR)/cones.hash $(ECO_BANK_DIR)/5_2_patch.hash: | bank-layout
$(ECO_TOP_LAYOUT)/6_final.def $(ECO_TOP_LAYOUT)/6_final.hash: | top-gds
eco-boundary-check: | top-final

# A top-level sign-off run takes up to about 14 GB. In a make that signs off
# both revisions, the change order's top run waits for the base's, so that
# one make runs one top-level run at a time, whatever -j is given. make
# signoff runs the speed grade's revisions in a make of their own
# (flow/grade.mk), ordered alike, so at most two go at once.
SIGNOFF_TOPS_IN_ORDER ?= $(if $(filter signoff,$(MAKECMDGOALS)),1)
ifneq ($(SIGNOFF_TOPS_IN_ORDER),)
signoff-eco-top: | signoff-top
endif

signoff: signoff-base signoff-eco

# The release run: make signoff, with the peak memory of each sign-off run
# and of the machine sampled every 5 s into RELEASE_MEMORY
# (flow/release/memory_log.py), which ends with the make.
RELEASE_MEMORY ?= $(BUILD)/release_memory.txt

.PHONY: release-signoff
release-signoff:
	@mkdir -p $(dir $(RELEASE_MEMORY))
	@$(PYTHON) flow/release/memory_log.py --out $(RELEASE_MEMORY) --until $$$$ --command $(notdir $(SIGNOFF)) & \
	status=0; $(MAKE) --no-print-directory signoff SIGNOFF_TOPS_IN_ORDER=1 || status=$$?; \
	sleep 6; cat $(RELEASE_MEMORY); exit $$status

# =============================================================================
# Tests and CI
# =============================================================================
# The README's test command is 'make ci'. Sign-off's function checks run on
# both levels, each into a folder of its own, since a run empties its folder.

# Coverage is judged once, at the top, whose bench exercises the banks too.

CI_DIR          = $(BUILD)/ci

# The change order's function checks: sign-off's on its sources, its traces
# against the patched reference, its tiles against the base's and its
# write-stage stalls.
.PHONY: ci-eco
ci-eco: ci-eco-function eco-traces eco-tiles eco-stalls
CI_BANK_CHECKS ?= lock,design,bench,mutants
CI_TOP_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function latency
ci-function:
	$(SIGNOFF) run $(BANK_CONFIG) --only $(CI_BANK_CHECKS) -j $(THREADS) --out $(CI_DIR)/$(notdir $(BANK_RUN_DIR))
	$(SIGNOFF) run $(TOP_CONFIG) --only $(CI_TOP_CHECKS) -j $(THREADS) --out $(CI_DIR)/$(notdir $(TOP_RUN_DIR))

latency:
	tests/latency/run_latency.sh

# Two checks run at a time, each in folders of its own, so that the whole
# stays within 20 minutes on eight threads. The longest goes first.
CI_JOBS ?= 2

.PHONY: ci-checks
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks
	@echo "ci: all checks passed"

ci-checks: ci-function latency rows-check traces ci-flow equivalence early ci-eco

# =============================================================================
# Help and cleaning
# =============================================================================

.PHONY: help clean-bank clean-top
help:
	@echo "Nathdwara-OBF flow (build output in $(BUILD)/LEVEL/)"
	@echo ""
	@echo "  make bank-synth       synthesize obf_bank              -> $(BANK_DIR)/1_synth.v"
	@echo "  make bank-floorplan   outline, SRAMs, pins, taps, scan flops, power grid"
	@echo "                                                         -> $(BANK_DIR)/2_3_pdn.odb"
	@echo "  make bank-place       global placement and repair      -> $(BANK_DIR)/3_2_place.odb"
	@echo "  make bank-abstract    LEF and slow, typical and fast views of the placed bank"
	@echo "  make bank-check       constraints, macros and supplies of the placed bank"
	@echo "  make bank-cts         clock tree, SRAM clocks, repair at both corners -> $(BANK_DIR)/4_cts.odb"
	@echo "  make bank-route       global and detailed route, fillers  -> $(BANK_DIR)/5_2_route.odb"
	@echo "  make bank-eco         timing repair on extracted wires     -> $(BANK_DIR)/5_3_eco.odb"
	@echo "  make bank-final       final DEF, netlist and SPEF          -> $(BANK_DIR)/6_final.*"
	@echo "  make bank-gds         GDS with the kit's cell layouts      -> $(BANK_DIR)/6_final.gds"
	@echo "  make bank-views       LEF and slow, typical and fast views of the routed bank"
	@echo "                                                         -> $(BANK_FINAL_DIR)/"
	@echo "  make bank-layout      bank-gds and bank-views"
	@echo "  make bank-image       picture of the routed bank           -> doc/images/obf_bank_routed.png"
	@echo "  make top-synth        synthesize obf, bank as a black box (TOP_BANK_VIEW=abstract"
	@echo "                        times it by the bank's slow view) -> $(TOP_DIR)/1_synth.v"
	@echo "  make top-floorplan | top-place | top-check   the top's stages (flow/obf.mk)"
	@echo "  make synth | floorplan | place    every level"
	@echo "  make ci-flow          both levels through placement, with their checks"
	@echo "  make bank-check-faults   the flow check must fail on planted faults"
	@echo "  make equivalence      prove the bank's placed netlist equal to its RTL"
	@echo "  make equivalence-fault   the proof must refuse a netlist with one gate changed"
	@echo "  make early            sign-off's early checks on the placed levels"
	@echo "  make latency          lane port to SRAM write latency (limit 12 edges)"
	@echo "  make rows-check       the RTL must refuse 768 rows a bank (rows-check-fault: and 1024 must fail it)"
	@echo "  make ci               the CI test: function checks, latency, flow, proof, early"
	@echo "  make signoff          both revisions: base levels to GDS and signed off with the own checks,"
	@echo "                        then the change order on the base databases, signed off with its own"
	@echo "  make release-signoff  make signoff with each sign-off run's peak memory (build/release_memory.txt);"
	@echo "                        one make runs one top-level sign-off run at a time"
	@echo "  make top-check-routed the floorplan check with signal wires judged on the routed DEFs"
	@echo "                        (top-check-routed-fault must fail on a bank wire on M7)"
	@echo "  make boundary-check   the routed top against the bank's port budgets, latest at SS and earliest at FF"
	@echo "                        (boundary-check-fault and boundary-check-min-fault must fail)"
	@echo "  make grade-TARGET     any target for the 1.0 GHz speed grade (flow/grade.mk), its change order too:"
	@echo "                        grade-eco-bank-layout, grade-eco-measure, grade-signoff-eco, grade-eco-boundary-check"
	@echo "  make revb-TARGET      any target for revision B (flow/revb.mk): spare groups and decap, bank budgets"
	@echo "                        from the top; signoff-revb, handoff-revb, revb-image, revb-decap-figures"
	@echo "  make spare-check      spare groups, reach, ties, loads, clock and chains (revb-spare-check;"
	@echo "                        revb-spare-check-fault must fail on a removed group and an open input)"
	@echo "  make flat-timing      both routed levels timed flat, every mode, setup and hold"
	@echo "  make scan-check | xcheck   scan shift through every chain, four-state reset check"
	@echo "  make tile-cells       routed cells of both levels, the tile's total and SLVT share"
	@echo "  make top-paths        worst hold and setup paths of the routed top, by unit"
	@echo "  make handoff          hand-off views of both revisions and levels -> build/handoff/REVISION/LEVEL/"
	@echo "  make handoff-base | handoff-eco   one revision (eco needs the change order's bank)"
	@echo "  make top-lef-check    the top's L-shaped LEF read back against the routed DEF (top-lef-check-fault must fail)"
	@echo "  make eco-src | eco-reference   change-order copy under build/eco/src, patched frozen reference"
	@echo "  make eco-traces       change-order port traces against the patched frozen reference"
	@echo "                        (eco-traces-fault and eco-src-fault must fail)"
	@echo "  make eco-tiles | eco-stalls   final tiles of both revisions, write-stage stalls of both"
	@echo "  make eco-bank-layout  change order on the routed bank: GDS and views -> build/eco/obf_bank/"
	@echo "  make eco-moves        base cells moved and removed (at most 300), SRAMs and clock tree fixed"
	@echo "  make eco-bank-equivalence   prove the change order's netlist equal to the patched RTL"
	@echo "  make eco-moves-fault | eco-bank-equivalence-fault   both must fail on bad inputs"
	@echo "  make signoff-eco      sign-off of the change order's bank and top, and its own checks"
	@echo "  make signoff-eco-bank | signoff-eco-top | ci-eco-function"
	@echo "  make bank-run SCRIPT=x.tcl [DB=3_2_place]   a script on a bank database"
	@echo "  make bank-picture [DB=3_2_place]           a PNG of a bank DEF"
	@echo "  make record RUN=name  rows of runs/runs.csv from the last synthesis and placement"
	@echo "  make snapshot RUN=name [COMMIT=HEAD]   build a commit apart and record it"
	@echo "  make clean-bank | clean-top"
	@echo ""
	@echo "  THREADS=$(THREADS) (threads a run)  CPUS= (cores to pin to, e.g. 0-7)"
	@echo "  Stages rerun when the content of their inputs or settings changes."

clean-bank:
	rm -rf $(BANK_DIR)

clean-top:
	rm -rf $(TOP_DIR)/1_synth.* $(TOP_DIR)/reports/1_synth.* $(TOP_DIR)/synth_stages
