# =============================================================================
# traces.mk : port traces of the current and reference RTL
# =============================================================================

PYTHON            ?= python3
VERILATOR         ?= verilator
TRACE_SRC          = tests/traces
TRACE_DESIGN      ?= design.json
TRACE_DIR          = $(BUILD)/traces
TRACE_JOBS         = 4
TRACE_RUN_SECONDS  = 120

# =============================================================================
# Sources
# =============================================================================
# Every bench run of the design description, with the macro models that
# sign-off names. The reference build takes each file of TRACE_REF_DIR in
# place of the RTL file of the same name. The change order sets
# TRACE_DESIGN, TRACE_DIR, TRACE_REF_DIR and TRACE_MODELS to its copies.

TRACE_RTL       := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(TRACE_DESIGN)"))["files"])' 2>/dev/null)
TRACE_BENCH     := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(TRACE_DESIGN)"))["bench"]["files"])' 2>/dev/null)
TRACE_RUN_IDS   := $(shell $(PYTHON) -c 'import json; print(*range(1, 1 + len(json.load(open("$(TRACE_DESIGN)"))["bench"]["plusargs"])))' 2>/dev/null)
TRACE_MODELS    := $(shell $(PYTHON) -c 'import tomllib; print(*[f for m in tomllib.load(open("signoff/obf.toml", "rb")).get("macro", []) for f in m.get("model", [])])' 2>/dev/null)
TRACE_CELLS      = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TRACE_REF_DIR   ?= $(TRACE_SRC)/reference
TRACE_REF_FILES := $(wildcard $(TRACE_REF_DIR)/*.sv)
TRACE_REF_RTL   := $(foreach file,$(TRACE_RTL),$(firstword $(filter %/$(notdir $(file)),$(TRACE_REF_FILES)) $(file)))
TRACE_REF_EXTRA := $(filter-out $(notdir $(TRACE_RTL)),$(notdir $(TRACE_REF_FILES)))

# =============================================================================
# Simulators
# =============================================================================
# Built as the bench builds, with the trace top above the testbench.

TRACE_VFLAGS = --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style --top-module obf_trace_top --prefix Vtrace -o sim

$(TRACE_DIR)/current/files.txt   $(TRACE_DIR)/current/obj/sim:   TRACE_FILES = $(TRACE_RTL)
$(TRACE_DIR)/reference/files.txt $(TRACE_DIR)/reference/obj/sim: TRACE_FILES = $(TRACE_REF_RTL)
$(TRACE_DIR)/current/obj/sim:   $(TRACE_RTL)
$(TRACE_DIR)/reference/obj/sim: $(TRACE_REF_RTL)

# The list is rewritten only when it changes, so that another reference
# folder rebuilds the reference even where its files are older.
$(TRACE_DIR)/%/files.txt: trace-always
	@mkdir -p $(@D)
	@echo "$(TRACE_FILES)" | cmp -s - $@ || echo "$(TRACE_FILES)" > $@

$(TRACE_DIR)/%/obj/sim: $(TRACE_DIR)/%/files.txt $(TRACE_BENCH) $(TRACE_MODELS) $(TRACE_SRC)/trace_top.sv $(TRACE_DESIGN)
	@command -v $(VERILATOR) > /dev/null || { echo "traces: $(VERILATOR) not found"; exit 1; }
	@test -f $(TRACE_CELLS) || { echo "traces: no cell models at $(TRACE_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "traces: build $*"
	@$(VERILATOR) $(TRACE_VFLAGS) --Mdir $(@D) $(TRACE_FILES) $(TRACE_MODELS) $(TRACE_CELLS) \
	    $(TRACE_BENCH) $(TRACE_SRC)/trace_top.sv > $(TRACE_DIR)/$*/build.log 2>&1 \
	    || { grep -m5 -i 'error' $(TRACE_DIR)/$*/build.log; echo "traces: $* failed to build"; exit 1; }

# =============================================================================
# Runs
# =============================================================================
# A run always leaves its trace, log and exit status. The comparison below
# judges them, so that every run is reported.

TRACE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(TRACE_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)

define trace_run
	@mkdir -p $(@D)
	@plusargs=$$($(PYTHON) -c 'import json, sys; print(json.load(open("$(TRACE_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $*); \
	status=0; \
	timeout $(TRACE_RUN_SECONDS) $< $$plusargs +period_ns=$(TRACE_PERIOD_NS) +trace=$(@:.log=.trace) > $@.new 2>&1 || status=$$?; \
	echo "exit $$status" >> $@.new; \
	mv $@.new $@
endef

$(TRACE_DIR)/current/run%.log: $(TRACE_DIR)/current/obj/sim
	$(trace_run)

$(TRACE_DIR)/reference/run%.log: $(TRACE_DIR)/reference/obj/sim
	$(trace_run)

# =============================================================================
# Comparison
# =============================================================================
# A run passes when both builds end with BENCH PASS and exit 0 and their
# traces are equal at every clock edge.

bench_passed = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) && grep -qx 'exit 0' $(1)

$(TRACE_DIR)/compare/run%.txt: $(TRACE_DIR)/reference/run%.log $(TRACE_DIR)/current/run%.log $(TRACE_SRC)/compare_traces.py
	@mkdir -p $(@D)
	@{ name=$$($(PYTHON) -c 'import json, sys; print(",".join(a.lstrip("+") for a in json.load(open("$(TRACE_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1]) - 1].split()))' $*); \
	verdict=PASS; \
	for build in reference current; do \
	    log=$(TRACE_DIR)/$$build/run$*.log; \
	    $(call bench_passed,$$log) || { verdict=FAIL; \
	        echo "$$name: $$build run failed: $$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '^exit [1-9]' $$log || tail -n 1 $$log)"; }; \
	done; \
	$(PYTHON) $(TRACE_SRC)/compare_traces.py --name "$$name" \
	    $(TRACE_DIR)/reference/run$*.trace $(TRACE_DIR)/current/run$*.trace || verdict=FAIL; \
	echo "$$verdict $$name"; } > $@.new 2>&1; \
	mv $@.new $@

# =============================================================================
# Targets
# =============================================================================

TRACE_RESULTS = $(foreach id,$(TRACE_RUN_IDS),$(TRACE_DIR)/compare/run$(id).txt)

TRACE_LOGS    = $(foreach build,reference current,$(foreach id,$(TRACE_RUN_IDS),$(TRACE_DIR)/$(build)/run$(id).log))

.PHONY: traces trace-sims trace-results trace-always
trace-sims: $(TRACE_DIR)/current/files.txt $(TRACE_DIR)/reference/files.txt \
            $(TRACE_DIR)/current/obj/sim $(TRACE_DIR)/reference/obj/sim
trace-results: $(TRACE_LOGS) $(TRACE_RESULTS)

traces:
	@test -n "$(TRACE_RUN_IDS)" || { echo "traces: no bench runs in $(TRACE_DESIGN)"; exit 1; }
	@test -n "$(TRACE_MODELS)" || { echo "traces: no macro models in signoff/obf.toml"; exit 1; }
	@test -n "$(TRACE_REF_FILES)" || { echo "traces: no files in $(TRACE_REF_DIR)"; exit 1; }
	@test -z "$(TRACE_REF_EXTRA)" || { echo "traces: $(TRACE_REF_EXTRA) not in the design's files"; exit 1; }
	@start=$$(date +%s); status=0; \
	{ $(MAKE) --no-print-directory -j 2 trace-sims && \
	  $(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-results; } || status=$$?; \
	echo "traces: built and ran in $$(( $$(date +%s) - start )) s"; \
	exit $$status
	@failed=0; \
	for id in $(TRACE_RUN_IDS); do \
	    result=$(TRACE_DIR)/compare/run$$id.txt; \
	    test -s $$result || { echo "FAIL run $$id: no result"; failed=1; continue; }; \
	    grep -v '^PASS \|^FAIL ' $$result | sed 's/^/  /'; \
	    tail -n 1 $$result; \
	    grep -q '^PASS ' $$result || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "traces: the current RTL differs from the reference"; exit 1; fi; \
	echo "traces: every run matches the reference"
