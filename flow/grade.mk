# =============================================================================
# grade.mk : the 1.0 GHz speed grade of the base revision
# =============================================================================
# The grade builds the base RTL with its own constraints and settings in a
# folder of its own. Each grade target runs the base's target of the same name
# in a make of its own, with the grade's folder, constraints, sign-off
# configurations and settings on its command line:
#
#   make grade-bank-layout     the grade's bank to GDS and views
#   make grade-signoff         both levels signed off, with the own checks
#
# The base revision's stages, files and results are untouched by it.

GRADE            = 1ghz
GRADE_BUILD      = $(BUILD)/$(GRADE)
GRADE_BANK_SDC   = constraints/$(BANK)_$(GRADE).sdc
GRADE_TOP_SDC    = constraints/$(TOP)_$(GRADE).sdc

# Settings of the grade that differ from the base's, by stage. The bank keeps
# the base's core width of 122.04 um (die 126.36 x 101.52 um, 12,828 um2,
# within the outline goal of 12,830 um2): its netlist for 1.0 ns is a little
# larger, and the utilization alone would widen it by two sites.
# Synthesis and repair build the bank's input paths just fast enough for
# their 0.265 ns, so repair aims 20 ps beyond zero to keep a margin there.
# The top's repair aims 20 ps beyond zero too: the W channel's paths from
# m_axi_wready, which share their trunk and its hold buffers with the
# staging SRAMs' ce_in, otherwise kept +2.5 ps on the bank with its inputs'
# least delay, and keep +11.5 ps with it (run record "Speed grade, bank
# inputs' least delay and the W channel").
GRADE_SETTINGS   = BANK_CORE_WIDTH=122.04 BANK_SETUP_MARGIN=20 TOP_SETUP_MARGIN=20

# The grade's top takes every pin from the base top's floorplan
GRADE_PIN_DEF    = $(TOP_DIR)/2_1_floorplan.def

# The grade's change order is the base's change order, built by the same
# stages on the grade's frozen bank (build/1ghz/eco/), with its own
# configurations and the grade's descriptions under its copy of the sources.
# Its bank takes the grade's constraints with in_valid's budget refined
# (constraints/obf_bank_1ghz_eco.sdc), and its repair works on setup in the
# mode's case analysis at high effort (flow/eco.mk): the four attempts that
# led to these are in the run record "Change order of the speed grade".
GRADE_ECO_BANK_SDC ?= constraints/$(BANK)_$(GRADE)_eco.sdc
GRADE_ECO_REPAIR   ?= ECO_SETUP_IN_MODE=1 ECO_REPAIR_EFFORT=high
GRADE_ECO_VARS = ECO_BANK_CONFIG=signoff/$(BANK)_$(GRADE)_eco.toml ECO_TOP_CONFIG=signoff/$(TOP)_$(GRADE)_eco.toml \
                 ECO_DESIGN_SOURCE=designs/$(TOP)_$(GRADE).json ECO_BANK_DESIGN_SOURCE=designs/$(BANK)_$(GRADE).json \
                 ECO_BANK_SDC=$(GRADE_ECO_BANK_SDC) $(GRADE_ECO_REPAIR)

GRADE_VARS = BUILD=$(GRADE_BUILD) TOP_PIN_DEF=$(GRADE_PIN_DEF) BANK_SDC=$(GRADE_BANK_SDC) TOP_SDC=$(GRADE_TOP_SDC) \
             BANK_CONFIG=signoff/$(BANK)_$(GRADE).toml TOP_CONFIG=signoff/$(TOP)_$(GRADE).toml \
             BANK_RUN_DIR=$(BUILD)/signoff/$(BANK)_$(GRADE) TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_$(GRADE) \
             XCHECK_DESIGN=designs/$(TOP)_$(GRADE).json $(GRADE_ECO_VARS) $(GRADE_SETTINGS) \
             TOP_BUDGET=1 TOP_FINAL_START=$(GRADE_BUILD)/$(TOP)/5_5_budget_min.odb

# Any target of the base flow, run for the grade: make grade-TARGET. The
# top's targets first need the base top's floorplan, whose pins they take.
grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

grade-top-%: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) top-$*

# =============================================================================
# Measurement of the released layouts at the grade's period
# =============================================================================
# The routed 0.9 GHz levels of GRADE_MEASURE_BUILD, timed with the grade's
# constraints at the slow corner: every failing setup endpoint, by class, and
# the flat top with its banks.

GRADE_MEASURE_BUILD ?= $(BUILD)
GRADE_MEASURE_DIR   ?= $(BUILD)/$(GRADE)-measure

.PHONY: grade-measure grade-measure-levels
grade-measure:
	$(MAKE) --no-print-directory BUILD=$(GRADE_MEASURE_BUILD) GRADE_MEASURE_DIR=$(abspath $(GRADE_MEASURE_DIR)) \
	    grade-measure-levels
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(GRADE_MEASURE_DIR)/flat FLAT_SDC=$(GRADE_TOP_SDC) \
	    FLAT_TOP_NETLIST=$(GRADE_MEASURE_BUILD)/$(TOP)/6_final.v FLAT_TOP_SPEF=$(GRADE_MEASURE_BUILD)/$(TOP)/6_final.spef \
	    FLAT_BANK_NETLIST=$(GRADE_MEASURE_BUILD)/$(BANK)/6_final.v FLAT_BANK_SPEF=$(GRADE_MEASURE_BUILD)/$(BANK)/6_final.spef \
	    FLAT_PATHS=30 || true
	@cat $(GRADE_MEASURE_DIR)/flat/summary.txt

grade-measure-levels:
	@mkdir -p $(GRADE_MEASURE_DIR)
	@env $(BANK_ENV) SDC_FILE=$(ROOT)/$(GRADE_BANK_SDC) CORNERS=slow IN_DB=$(abspath $(BANK_DIR)/6_final.odb) \
	    IN_SPEF=$(abspath $(BANK_DIR)/6_final.spef) OUT_REPORT=$(GRADE_MEASURE_DIR)/$(BANK)_endpoints.rpt \
	    $(PIN_CPUS) $(PNR_CMD) flow/grade/endpoints.tcl > $(GRADE_MEASURE_DIR)/$(BANK)_endpoints.log 2>&1
	@env $(TOP_LATE_ENV) SDC_FILE=$(ROOT)/$(GRADE_TOP_SDC) CORNERS=slow IN_DB=$(abspath $(TOP_DIR)/6_final.odb) \
	    IN_SPEF=$(abspath $(TOP_DIR)/6_final.spef) OUT_REPORT=$(GRADE_MEASURE_DIR)/$(TOP)_endpoints.rpt \
	    $(PIN_CPUS) $(PNR_CMD) flow/grade/endpoints.tcl > $(GRADE_MEASURE_DIR)/$(TOP)_endpoints.log 2>&1
	@for level in $(BANK) $(TOP); do grep -q '^endpoints: done' $(GRADE_MEASURE_DIR)/$${level}_endpoints.rpt \
	    || { echo "grade-measure: $$level report ends early"; exit 1; }; \
	    sed -n '/^== classes/,/^endpoints: done/p' $(GRADE_MEASURE_DIR)/$${level}_endpoints.rpt; done

# =============================================================================
# Measurement of the grade's change order
# =============================================================================
# The changed bank of the grade (make grade-eco-bank-layout) timed with the
# grade's constraints at the slow corner: every failing setup endpoint by
# class, flat timing with the grade's top, and the cells that the change
# moved. Each part reports even when it fails.

GRADE_ECO_MEASURE_DIR ?= $(GRADE_BUILD)/eco/measure
GRADE_ECO_MEASURE_SDC ?= $(GRADE_ECO_BANK_SDC)
GRADE_ECO_BANK_DIR     = $(GRADE_BUILD)/eco/$(BANK)

# The levels are measured as they were built, never rebuilt from here, and
# flat timing always runs afresh, since the old-file flags hide a new top
GRADE_ECO_AS_BUILT     = $(foreach file,v spef,-o $(GRADE_ECO_BANK_DIR)/6_final.$(file) -o $(GRADE_BUILD)/$(TOP)/6_final.$(file))

.PHONY: grade-eco-measure
grade-eco-measure:
	@mkdir -p $(GRADE_ECO_MEASURE_DIR)
	@for file in $(GRADE_ECO_BANK_DIR)/6_final.odb $(GRADE_ECO_BANK_DIR)/6_final.spef $(GRADE_ECO_BANK_DIR)/6_final.def \
	    $(GRADE_BUILD)/$(BANK)/6_final.def $(GRADE_BUILD)/$(TOP)/6_final.v; do test -f $$file \
	    || { echo "grade-eco-measure: no $$file (make grade-eco-bank-layout)"; exit 1; }; done
	@env $(BANK_ENV) SDC_FILE=$(ROOT)/$(GRADE_ECO_MEASURE_SDC) CORNERS=slow IN_DB=$(abspath $(GRADE_ECO_BANK_DIR)/6_final.odb) \
	    IN_SPEF=$(abspath $(GRADE_ECO_BANK_DIR)/6_final.spef) OUT_REPORT=$(abspath $(GRADE_ECO_MEASURE_DIR))/$(BANK)_endpoints.rpt \
	    $(PIN_CPUS) $(PNR_CMD) flow/grade/endpoints.tcl > $(GRADE_ECO_MEASURE_DIR)/$(BANK)_endpoints.log 2>&1
	@grep -q '^endpoints: done' $(GRADE_ECO_MEASURE_DIR)/$(BANK)_endpoints.rpt \
	    || { echo "grade-eco-measure: bank report ends early"; exit 1; }
	@echo "grade-eco-measure: bank against $(GRADE_ECO_MEASURE_SDC)"
	@sed -n '/^== classes/,/^endpoints: done/p' $(GRADE_ECO_MEASURE_DIR)/$(BANK)_endpoints.rpt
	@rm -rf $(GRADE_ECO_MEASURE_DIR)/flat
	-$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_ECO_AS_BUILT) flat-timing FLAT_PATHS=30 \
	    FLAT_DIR=$(abspath $(GRADE_ECO_MEASURE_DIR))/flat FLAT_BANK_NETLIST=$(GRADE_ECO_BANK_DIR)/6_final.v \
	    FLAT_BANK_SPEF=$(GRADE_ECO_BANK_DIR)/6_final.spef
	-$(PYTHON) flow/eco/count_moves.py --base $(GRADE_BUILD)/$(BANK)/6_final.def --eco $(GRADE_ECO_BANK_DIR)/6_final.def \
	    --limit 300 --report $(GRADE_ECO_MEASURE_DIR)/moves_cells.txt | tee $(GRADE_ECO_MEASURE_DIR)/moves.txt | grep -v 'clock tree cell'

# =============================================================================
# Sign-off and hand-off of the grade
# =============================================================================
# Both levels of both revisions are built and signed off with their own
# checks in the grade's make, the change order's top run after the grade's
# (SIGNOFF_TOPS_IN_ORDER), and the top is held to each revision's bank
# budgets. The drop-in check then compares the grade's top LEF with the
# base's, once the base make has written its own.

GRADE_HANDOFF_VARS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FOLDER_base=$(GRADE) HANDOFF_FOLDER_eco=$(GRADE)-eco
GRADE_DROPIN_VARS  = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef \
                     DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(GRADE)/$(TOP)/$(TOP).lef DROPIN_DIR=$(BUILD)/dropin

.PHONY: signoff-grade grade-dropin grade-dropin-fault handoff-grade
signoff-grade: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) SIGNOFF_TOPS_IN_ORDER=1 signoff-base boundary-check signoff-eco eco-boundary-check

grade-dropin: signoff-grade $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) $(GRADE_DROPIN_VARS) dropin-check

grade-dropin-fault: $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) $(GRADE_DROPIN_VARS) dropin-check-fault

handoff-grade: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) handoff-base handoff-eco

signoff: signoff-grade grade-dropin
handoff: handoff-grade

# =============================================================================
# CI of the grade
# =============================================================================
# The lock and the testbench under each of the grade's configurations and
# those of its change order, and the grade's bank through placement with
# sign-off's early check. Mutants and coverage are the base's and the 0.9 GHz
# change order's, on the same RTL and testbench.

GRADE_CI_CHECKS = lock,design,bench

.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory $(GRADE_VARS) CI_BANK_CHECKS=$(GRADE_CI_CHECKS) CI_TOP_CHECKS=$(GRADE_CI_CHECKS) \
	    ECO_CI_CHECKS=$(GRADE_CI_CHECKS) ci-function ci-eco-function bank-early

ci-checks: ci-grade

# =============================================================================
# Picture of the grade's routed top
# =============================================================================

.PHONY: grade-image-routed
grade-image-routed: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/$(TOP)/obf_routed.png
	@mkdir -p doc/images
	cp $(GRADE_BUILD)/$(TOP)/obf_routed.png doc/images/obf_$(GRADE)_routed.png

# Picture of the grade's changed bank, added, moved and resized cells marked
.PHONY: grade-eco-image
grade-eco-image:
	$(MAKE) --no-print-directory $(GRADE_VARS) eco-image
	@mkdir -p doc/images
	cp $(GRADE_BUILD)/eco/$(BANK)/eco_cells.png doc/images/obf_bank_$(GRADE)_eco_cells.png
