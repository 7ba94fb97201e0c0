# =============================================================================
# signoff.mk : scan shift and four-state reset checks
# =============================================================================

include tools/simulator.mk

# Kit cell models, read where they lie. They exist for RVT only, so each
# netlist copy names its LVT and SLVT cells by their RVT twins, which have the
# same function.
CELL_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS       = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
ICG_MODEL         = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS       = sim/fakeram_256x128.sv sim/fakeram7_64x256.sv

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR         ?= $(BUILD)/scan
SCAN_SRC          = tests/scan
SCAN_LIMIT        = 600
SCAN_TIMEOUT_S    = 300

# Final routed netlists, since the clock tree and repair stages still edit
# scan paths after placement. The top's is written here from its database.
SCAN_BANK_DB     ?= $(BANK_DIR)/6_final.odb
SCAN_BANK_NETLIST = $(SCAN_BANK_DB:.odb=.v)
SCAN_TOP_DB      ?= $(TOP_DIR)/6_final.odb
SCAN_TOP_NETLIST  = $(SCAN_DIR)/obf_$(notdir $(SCAN_TOP_DB:.odb=.v))

$(SCAN_TOP_NETLIST): $(SCAN_TOP_DB) $(SCAN_SRC)/write_netlist.tcl
	@mkdir -p $(@D)
	@env IN_DB=$(abspath $<) OUT_NETLIST=$(abspath $@) $(PNR_CMD) $(SCAN_SRC)/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/write_netlist.log; echo "scan: no netlist from $<"; exit 1; }

# $(call scan_shift,RUN,MODULE,DEFINES,NETLISTS)
define scan_shift
	@command -v $(SIM_EXE) > /dev/null || { echo "scan: simulator $(SIM_EXE) not found"; exit 1; }
	@for file in $(4) $(CELL_MODELS) $(SRAM_MODELS); do test -s $$file || { echo "scan: missing $$file"; exit 1; }; done
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)

	@$(PYTHON) $(SCAN_SRC)/scan_chains.py trace --top $(2) --out $(SCAN_DIR)/$(1)/chains.txt $(4)
	@$(PYTHON) $(SCAN_SRC)/scan_chains.py stimulus --chains $(SCAN_DIR)/$(1)/chains.txt --limit $(SCAN_LIMIT) \
	    --out $(SCAN_DIR)/$(1)/stimulus.txt > $(SCAN_DIR)/$(1)/cycles.txt

	@for netlist in $(4); do \
	    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(SCAN_DIR)/$(1)/$$(basename $$netlist); done
	@printf '%s\n' $(3) rtl/obf_pkg.sv $(SCAN_SRC)/scan_shift_tb.sv $(addprefix $(SCAN_DIR)/$(1)/,$(notdir $(4))) \
	    $(SRAM_MODELS) $(CELL_MODELS) > $(SCAN_DIR)/$(1)/files.f
	@echo "scan: shift $(1), $$(cat $(SCAN_DIR)/$(1)/cycles.txt) cycles"
	@timeout $(SCAN_TIMEOUT_S) $(call sim_run,scan_shift_tb,$(SCAN_DIR)/$(1)/files.f) $(SIM_NETLIST_OPTS) \
	    +stimulus=$(SCAN_DIR)/$(1)/stimulus.txt +response=$(SCAN_DIR)/$(1)/response.txt \
	    +cycles=$$(cat $(SCAN_DIR)/$(1)/cycles.txt) > $(SCAN_DIR)/$(1)/sim.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/$(1)/sim.log; echo "scan: $(1) did not simulate (log $(SCAN_DIR)/$(1)/sim.log)"; exit 1; }

	@$(PYTHON) $(SCAN_SRC)/scan_chains.py compare --chains $(SCAN_DIR)/$(1)/chains.txt --limit $(SCAN_LIMIT) \
	    --response $(SCAN_DIR)/$(1)/response.txt --out $(SCAN_DIR)/$(1)/report.txt
endef

.PHONY: scan-check scan-bank scan-top
scan-bank: $(SCAN_BANK_DB)
	$(call scan_shift,obf_bank,obf_bank,,$(SCAN_BANK_NETLIST))

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_DB)
	$(call scan_shift,obf,obf,+define+SCAN_TOP,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST))

scan-check: scan-bank scan-top

# The check must fail on copies of the bank with one scan connection broken,
# on that flop's chain alone: the first scan flop's scan input left open
# (open), and its scan enable held at 0 (held), which only the shift shows.
SCAN_FAULT_open   = sed '0,/\.SI([^)]*)/s//.SI()/'
SCAN_FAULT_held   = sed "0,/\.SE([^)]*)/s//.SE(1'b0)/"

.PHONY: scan-check-fault scan-fault
scan-check-fault: $(SCAN_BANK_DB)
	@mkdir -p $(SCAN_DIR)/fault
	@for fault in open held; do \
	    $(MAKE) --no-print-directory scan-fault FAULT=$$fault > $(SCAN_DIR)/fault/$$fault.log 2>&1 \
	        && { cat $(SCAN_DIR)/fault/$$fault.log; echo "scan: the check passed the $$fault fault"; exit 1; }; \
	    echo "scan: $$fault fault"; grep FAIL $(SCAN_DIR)/fault_$$fault/report.txt; \
	    test $$(grep -c FAIL $(SCAN_DIR)/fault_$$fault/report.txt) -eq 1 || { echo "scan: not one failing chain"; exit 1; }; \
	done
	@echo "scan: the check failed on both faults"

scan-fault:
	@$(if $(SCAN_FAULT_$(FAULT)),true,echo "scan: no fault '$(FAULT)'"; exit 1)
	@mkdir -p $(SCAN_DIR)/fault
	@$(SCAN_FAULT_$(FAULT)) $(SCAN_BANK_NETLIST) > $(SCAN_DIR)/fault/obf_bank_$(FAULT).v
	@! cmp -s $(SCAN_BANK_NETLIST) $(SCAN_DIR)/fault/obf_bank_$(FAULT).v || { echo "scan: nothing changed"; exit 1; }
	$(call scan_shift,fault_$(FAULT),obf_bank,,$(SCAN_DIR)/fault/obf_bank_$(FAULT).v)

# =============================================================================
# Four-state reset check
# =============================================================================

XCHECK_DIR       ?= $(BUILD)/xcheck
XCHECK_SRC        = tests/xcheck
XCHECK_TIMEOUT_S  = 300
XCHECK_DESIGN    ?= design.json
XCHECK_RTL       := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(XCHECK_DESIGN)"))["files"])' 2>/dev/null)

# $(call xcheck_run,RUN,RTL_FILES)
define xcheck_run
	@command -v $(SIM_EXE) > /dev/null || { echo "xcheck: simulator $(SIM_EXE) not found"; exit 1; }
	@test -n "$(strip $(2))" || { echo "xcheck: no RTL files in $(XCHECK_DESIGN)"; exit 1; }
	@rm -rf $(XCHECK_DIR)/$(1) && mkdir -p $(XCHECK_DIR)/$(1)
	@printf '%s\n' $(2) $(SRAM_MODELS) $(ICG_MODEL) $(XCHECK_SRC)/xcheck_tb.sv > $(XCHECK_DIR)/$(1)/files.f

	@echo "xcheck: $(1)"
	@status=0; timeout $(XCHECK_TIMEOUT_S) $(call sim_run,xcheck_tb,$(XCHECK_DIR)/$(1)/files.f) \
	    > $(XCHECK_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep "^xcheck:" $(XCHECK_DIR)/$(1)/sim.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^xcheck: [0-9]* passed, 0 failed$$" $(XCHECK_DIR)/$(1)/sim.log; then \
	    echo "xcheck: $(1) failed (exit $$status, log $(XCHECK_DIR)/$(1)/sim.log)"; exit 1; fi
endef

.PHONY: xcheck
xcheck:
	$(call xcheck_run,rtl,$(XCHECK_RTL))

# The check must fail on a copy of the AXI4 master whose wlast register has
# lost its reset.
XCHECK_FAULT_FILE = $(XCHECK_DIR)/fault/obf_axi_master.sv
XCHECK_FAULT_RTL ?= rtl/obf_axi_master.sv

.PHONY: xcheck-fault xcheck-no-reset
xcheck-fault:
	@mkdir -p $(XCHECK_DIR)/fault
	@sed "/^\s*wlast_q\s*<= 1'b0;/d" rtl/obf_axi_master.sv > $(XCHECK_FAULT_FILE)
	@! cmp -s rtl/obf_axi_master.sv $(XCHECK_FAULT_FILE) || { echo "xcheck: no reset to remove"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck-no-reset > $(XCHECK_DIR)/fault/make.log 2>&1; then \
	    cat $(XCHECK_DIR)/fault/make.log; echo "xcheck: the check passed an RTL without the wlast reset"; exit 1; fi
	@grep "^xcheck: m_axi_wlast unknown" $(XCHECK_DIR)/no_reset/sim.log
	@echo "xcheck: the check failed on the missing reset"

xcheck-no-reset:
	$(call xcheck_run,no_reset,$(patsubst $(XCHECK_FAULT_RTL),$(XCHECK_FAULT_FILE),$(XCHECK_RTL)))

# =============================================================================
# Group
# =============================================================================
# Both checks run one after the other, each simulation on SIM_THREADS threads.

.PHONY: signoff-own signoff
.NOTPARALLEL: signoff-own scan-check
signoff-own: scan-check xcheck

