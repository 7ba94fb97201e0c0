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
GRADE_SETTINGS   = BANK_CORE_WIDTH=122.04 BANK_SETUP_MARGIN=20

# The grade's top takes every pin from the base top's floorplan
GRADE_PIN_DEF    = $(TOP_DIR)/2_1_floorplan.def

GRADE_VARS = BUILD=$(GRADE_BUILD) TOP_PIN_DEF=$(GRADE_PIN_DEF) BANK_SDC=$(GRADE_BANK_SDC) TOP_SDC=$(GRADE_TOP_SDC) \
             BANK_CONFIG=signoff/$(BANK)_$(GRADE).toml TOP_CONFIG=signoff/$(TOP)_$(GRADE).toml \
             BANK_RUN_DIR=$(BUILD)/signoff/$(BANK)_$(GRADE) TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_$(GRADE) \
             XCHECK_DESIGN=designs/$(TOP)_$(GRADE).json $(GRADE_SETTINGS)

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
# Sign-off and hand-off of the grade
# =============================================================================
# Both levels are built and signed off with the base's own checks in the
# grade's make, and the top is held to the bank's port budgets. The drop-in
# check then compares the grade's top LEF with the base's, once the base make
# has written its own.

GRADE_HANDOFF_VARS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FOLDER_base=$(GRADE)
GRADE_DROPIN_VARS  = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef \
                     DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(GRADE)/$(TOP)/$(TOP).lef DROPIN_DIR=$(BUILD)/dropin

.PHONY: signoff-grade grade-dropin grade-dropin-fault handoff-grade
signoff-grade: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) signoff-base boundary-check

grade-dropin: signoff-grade $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) $(GRADE_DROPIN_VARS) dropin-check

grade-dropin-fault: $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) $(GRADE_DROPIN_VARS) dropin-check-fault

handoff-grade: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_HANDOFF_VARS) handoff-base

signoff: signoff-grade grade-dropin
handoff: handoff-grade

# =============================================================================
# CI of the grade
# =============================================================================
# The lock and the testbench under each of the grade's configurations, and
# the grade's bank through placement with sign-off's early check. Mutants and
# coverage are the base's, on the same RTL and testbench.

GRADE_CI_CHECKS = lock,design,bench

.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory $(GRADE_VARS) CI_BANK_CHECKS=$(GRADE_CI_CHECKS) CI_TOP_CHECKS=$(GRADE_CI_CHECKS) \
	    ci-function bank-early

ci: ci-grade

# =============================================================================
# Picture of the grade's routed top
# =============================================================================

.PHONY: grade-image-routed
grade-image-routed: $(TOP_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/$(TOP)/obf_routed.png
	@mkdir -p doc/images
	cp $(GRADE_BUILD)/$(TOP)/obf_routed.png doc/images/obf_$(GRADE)_routed.png
