# =============================================================================
# revb.mk : revision B of the base, with spare cells and decap
# =============================================================================
# Revision B builds the base RTL at 0.9 GHz in the base's outline and pins,
# with spare cell groups placed before global placement, decap cells ahead of
# plain filler, and bank port budgets that the routed top meets. Each revb
# target runs the base's target of the same name in a make of its own, with
# revision B's folder, constraints, sign-off configurations and settings:
#
#   make revb-bank-layout     revision B's bank to GDS and views
#   make signoff-revb         both levels signed off, with the own checks
#
# The base revision's stages, files and results are untouched by it.

REVB             = revb
REVB_BUILD       = $(BUILD)/$(REVB)
REVB_BANK_SDC    = constraints/$(BANK)_$(REVB).sdc

# =============================================================================
# Spare groups
# =============================================================================
# A checkerboard lattice of groups 16 um apart lies within 16 um of every
# point of the rows. Further groups close the gaps that the macros leave, so
# that a cell of each spare kind lies within 19 um of every point of the rows,
# sampled every 1 um, and so within 20 um of any register or gate
# (specification, revision B).

SPARE_PITCH      = 16.0
SPARE_REACH      = 19.0
SPARE_ENV        = SPARE_PITCH=$(SPARE_PITCH) SPARE_REACH=$(SPARE_REACH) SPARE_CLOCK=clk

# The bank's groups go in after the power grid, the top's after its own
$(BANK_DIR)/2_4_spares.hash: $(BANK_DIR)/2_3_pdn.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/revb/spares.tcl $(BANK_SDC),$(BANK_SETTINGS) $(SPARE_ENV))

$(BANK_DIR)/2_4_spares.odb: $(BANK_DIR)/2_4_spares.hash
	$(call run_stage,2_4_spares,env $(BANK_ENV) $(SPARE_ENV) SPARE_REPORT=$(ROOT)/$(BANK_DIR)/reports/2_4_spares.txt \
	    IN_DB=$(ROOT)/$(BANK_DIR)/2_3_pdn.odb OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) \
	    $(PIN_CPUS) $(PNR_CMD) flow/revb/spares.tcl)
	@grep -v '^group ' $(BANK_DIR)/reports/2_4_spares.txt

$(TOP_DIR)/2_spares.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call hash_files,$< flow/load.tcl flow/revb/spares.tcl $(TOP_SDC),$(TOP_SETTINGS) $(SPARE_ENV))

$(TOP_DIR)/2_spares.odb: $(TOP_DIR)/2_spares.hash
	$(call run_stage,2_spares,env $(TOP_PNR_ENV) $(SPARE_ENV) SPARE_REPORT=$(ROOT)/$(TOP_DIR)/reports/2_spares.txt \
	    IN_DB=$(ROOT)/$(TOP_DIR)/2_floorplan.odb OUT_DB=$(ROOT)/$@ OUT_DEF=$(ROOT)/$(@:.odb=.def) \
	    $(PIN_CPUS) $(PNR_CMD) flow/revb/spares.tcl)
	@grep -v '^group ' $(TOP_DIR)/reports/2_spares.txt

# =============================================================================
# Decap
# =============================================================================
# Gaps in the rows take the widest decap cell that fits, of each threshold
# voltage, and plain fillers only where no decap fits (under 0.216 um). The
# logical netlist leaves both out; the netlist that LVS compares keeps the
# decap cells and leaves out only the plain fillers.

REVB_DECAP_CELLS = $(foreach vt,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
REVB_PLAIN_FILL  = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
REVB_FILL_CELLS  = $(REVB_DECAP_CELLS) $(REVB_PLAIN_FILL)

$(BANK_DIR)/6_final.lvs.v: $(BANK_DIR)/6_final.odb flow/revb/lvs_netlist.tcl
	@env $(BANK_ENV) CORNERS=slow IN_DB=$(ROOT)/$< OUT_NETLIST=$(ROOT)/$@ PLAIN_FILL_CELLS="$(REVB_PLAIN_FILL)" \
	    $(PIN_CPUS) $(PNR_CMD) flow/revb/lvs_netlist.tcl > $(BANK_DIR)/logs/lvs_netlist.log 2>&1 \
	    || { tail -n 20 $(BANK_DIR)/logs/lvs_netlist.log; exit 1; }

$(TOP_DIR)/6_final.lvs.v: $(TOP_DIR)/6_final.odb flow/revb/lvs_netlist.tcl
	@env $(TOP_LATE_ENV) CORNERS=slow IN_DB=$(ROOT)/$< OUT_NETLIST=$(ROOT)/$@ PLAIN_FILL_CELLS="$(REVB_PLAIN_FILL)" \
	    $(PIN_CPUS) $(PNR_CMD) flow/revb/lvs_netlist.tcl > $(TOP_DIR)/logs/lvs_netlist.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/lvs_netlist.log; exit 1; }

# Decap capacitance and leakage of both levels, from the kit's device
# models: the Liberty has no decap cell, so sign-off's power counts none.
$(BUILD)/decap.txt: $(BANK_DIR)/6_final.def $(TOP_DIR)/6_final.def flow/revb/decap_figures.py
	$(PIN_CPUS) $(PYTHON) flow/revb/decap_figures.py --lib-dir $(LIB_DIR) \
	    --def $(BANK)=$(BANK_DIR)/6_final.def --def $(TOP)=$(TOP_DIR)/6_final.def --out $@

.PHONY: decap-figures
decap-figures: $(BUILD)/decap.txt
	@grep -E '^[a-z_]+\.decap_' $<

# =============================================================================
# Revision B's make
# =============================================================================
# The top takes every pin from the base top's floorplan, as the speed grade
# does, and the bank every pin from the base bank's, so that both LEFs keep
# the base's outline and pins.

REVB_PIN_DEF      = $(TOP_DIR)/2_1_floorplan.def
REVB_BANK_PIN_DEF = $(BANK_DIR)/2_1_floorplan.def
REVB_BASE_PINS    = $(TOP_DIR)/2_1_floorplan.odb $(BANK_DIR)/2_1_floorplan.odb

# The bank keeps the base's core width of 122.04 um, whatever the
# utilization of its netlist for the wider port budgets gives.
REVB_SETTINGS = BANK_CORE_WIDTH=122.04

REVB_VARS = BUILD=$(REVB_BUILD) TOP_PIN_DEF=$(REVB_PIN_DEF) BANK_PIN_DEF=$(REVB_BANK_PIN_DEF) BANK_SDC=$(REVB_BANK_SDC) \
            BANK_CONFIG=signoff/$(BANK)_$(REVB).toml TOP_CONFIG=signoff/$(TOP)_$(REVB).toml \
            BANK_RUN_DIR=$(BUILD)/signoff/$(BANK)_$(REVB) TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_$(REVB) \
            BANK_PLACE_START=$(REVB_BUILD)/$(BANK)/2_4_spares.odb TOP_PLACE_START=$(REVB_BUILD)/$(TOP)/2_spares.odb \
            BANK_FILL_CELLS="$(REVB_FILL_CELLS)" TOP_FILL_CELLS="$(REVB_FILL_CELLS)" \
            TILE_SPARES='^spare_g[0-9]+_' $(REVB_SETTINGS)

revb-%: $(BANK_DIR)/2_1_floorplan.odb FORCE
	$(MAKE) --no-print-directory $(REVB_VARS) $*

revb-top-%: $(REVB_BASE_PINS) FORCE
	$(MAKE) --no-print-directory $(REVB_VARS) top-$*

# =============================================================================
# Sign-off and hand-off of revision B
# =============================================================================
# Both levels are built and signed off with their own checks in revision B's
# make: the base's own checks, the boundary check against revision B's bank
# budgets, the spare check, the proof of the placed bank with its spares and
# the decap figures. The drop-in check then compares revision B's top and
# bank LEFs with the base's, once the base make has written its own.

REVB_HANDOFF_VARS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FOLDER_base=$(REVB) HANDOFF_LVS=1
REVB_DROPIN_VARS  = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef \
                    DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(REVB)/$(TOP)/$(TOP).lef DROPIN_DIR=$(BUILD)/dropin-$(REVB)

.PHONY: signoff-revb revb-dropin revb-dropin-fault handoff-revb revb-lvs-netlists
revb-lvs-netlists: $(BANK_DIR)/6_final.lvs.v $(TOP_DIR)/6_final.lvs.v
	@grep -h '^lvs_netlist:' $(BANK_DIR)/logs/lvs_netlist.log $(TOP_DIR)/logs/lvs_netlist.log

signoff-revb: $(REVB_BASE_PINS)
	$(MAKE) --no-print-directory $(REVB_VARS) signoff-base boundary-check spare-check equivalence revb-lvs-netlists \
	    decap-figures

# The bank's LEF against the base bank's: the same outline and pins
REVB_BANK_DROPIN_VARS = DROPIN_BASE_LEF=$(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(BANK)/$(BANK).lef \
                        DROPIN_GRADE_LEF=$(HANDOFF_DIR)/$(REVB)/$(BANK)/$(BANK).lef DROPIN_MACRO=$(BANK) \
                        DROPIN_DIR=$(BUILD)/dropin-$(REVB)-bank DROPIN_FAULT_PIN='in_data[0]' DROPIN_ARGS=--rectangular

# Both levels in one recipe, one make after the other, since two makes on
# revision B's folder at once would race on its stage files
revb-dropin: signoff-revb $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef \
             $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(BANK)/$(BANK).lef
	$(MAKE) --no-print-directory $(REVB_VARS) $(REVB_HANDOFF_VARS) $(REVB_DROPIN_VARS) dropin-check
	$(MAKE) --no-print-directory $(REVB_VARS) $(REVB_HANDOFF_VARS) $(REVB_BANK_DROPIN_VARS) dropin-check

revb-dropin-fault: $(HANDOFF_DIR)/$(HANDOFF_FOLDER_base)/$(TOP)/$(TOP).lef
	$(MAKE) --no-print-directory $(REVB_VARS) $(REVB_HANDOFF_VARS) $(REVB_DROPIN_VARS) dropin-check-fault

handoff-revb: $(REVB_BASE_PINS)
	$(MAKE) --no-print-directory $(REVB_VARS) $(REVB_HANDOFF_VARS) revb-lvs-netlists handoff-base

signoff: signoff-revb revb-dropin
handoff: handoff-revb

# =============================================================================
# CI of revision B
# =============================================================================
# The lock under both of revision B's configurations, with the design check
# (a run that judges nothing fails, and CI has no lock to compare), and its
# bank through placement with its spares, the spare check of the placed bank, the proof
# of the placed bank against the RTL with the spares in it, and sign-off's
# early check. The testbench and RTL are the base's.

.PHONY: ci-revb
ci-revb: $(BANK_DIR)/2_1_floorplan.odb
	$(MAKE) --no-print-directory $(REVB_VARS) CI_BANK_CHECKS=lock,design CI_TOP_CHECKS=lock,design \
	    ci-function bank-early spare-check-placed equivalence

ci-checks: ci-revb

# =============================================================================
# Pictures of revision B with the spare groups marked
# =============================================================================

$(BANK_DIR)/spares.png: $(BANK_DIR)/6_final.def flow/revb/spare_image.tcl
	$(call run_stage,spare_image,env $(KIT_ENV) MACRO_LEFS="$(BANK_MACRO_LEF)" IN_DEF=$(ROOT)/$< OUT_IMAGE=$(ROOT)/$@ \
	    QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -no_splash -exit flow/revb/spare_image.tcl)

$(TOP_DIR)/spares.png: $(TOP_DIR)/6_final.def flow/revb/spare_image.tcl
	$(call run_stage,spare_image,env $(KIT_ENV) MACRO_LEFS="$(TOP_MACRO_LEF) $(abspath $(TOP_ROUTED_LEF))" \
	    IN_DEF=$(ROOT)/$< OUT_IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -no_splash \
	    -exit flow/revb/spare_image.tcl)

.PHONY: revb-image
revb-image: $(REVB_BASE_PINS)
	$(MAKE) --no-print-directory $(REVB_VARS) $(REVB_BUILD)/$(BANK)/spares.png $(REVB_BUILD)/$(TOP)/spares.png
	@mkdir -p doc/images
	convert $(REVB_BUILD)/$(BANK)/spares.png -resize 900x -colors 64 -strip PNG8:doc/images/obf_bank_revb_spares.png
	convert $(REVB_BUILD)/$(TOP)/spares.png -resize 1200x -colors 64 -strip PNG8:doc/images/obf_revb_spares.png
