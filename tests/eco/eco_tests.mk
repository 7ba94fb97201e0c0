# =============================================================================
# eco_tests.mk : final tiles and write-hit stalls of both revisions
# =============================================================================

PYTHON              ?= python3
VERILATOR           ?= verilator
ECO_TEST_DIR        ?= $(BUILD)/eco/tb
ECO_RTL_DIR         ?= $(BUILD)/eco/src/rtl
ECO_TEST_PATCH       = eco/tb.patch
ECO_TEST_JUDGE       = tests/eco/eco_judge.py
ECO_TEST_CASES       = tests/cases/eco_tile_faults.txt
ECO_TEST_SECONDS     = 120
ECO_TEST_JOBS        = 2

# The change order's copy comes from make eco-src, unless ECO_RTL_DIR names
# another folder.
ECO_TEST_RTL_TARGET  = $(if $(filter $(BUILD)/eco/src/rtl,$(ECO_RTL_DIR)),eco-src)

# =============================================================================
# Runs
# =============================================================================
# Every bench run of the design description. The same-row run ends with the
# write-stage rounds, which the directed run makes alone.

ECO_TEST_RUN_LIST    = $(ECO_TEST_DIR)/runs.txt
ECO_TEST_RUN_COUNT  := $(shell $(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_TEST_RUN_IDS    := $(if $(ECO_TEST_RUN_COUNT),$(shell seq 1 $(ECO_TEST_RUN_COUNT)))
ECO_TEST_SAME_ROW   := $(shell $(PYTHON) -c 'import json; print(*[i for i, p in enumerate(json.load(open("design.json"))["bench"]["plusargs"], 1) if p.split()[0] == "+test=same_row"])' 2>/dev/null)
ECO_TEST_STALL_RUN   = +test=write_hit +seed=13

# =============================================================================
# Sources
# =============================================================================
# The bench is tb/ with the change order's patch, built once with the base
# RTL and once with the changed copy, with the macro models that sign-off
# names and the kit's sequential cells for the clock gate.

ECO_TEST_BASE_RTL   := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ECO_TEST_CHANGE_RTL  = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_TEST_BASE_RTL))
ECO_TEST_TB_FILES   := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])' 2>/dev/null)
ECO_TEST_BENCH       = $(patsubst tb/%,$(ECO_TEST_DIR)/src/tb/%,$(ECO_TEST_TB_FILES))
ECO_TEST_MODELS     := $(shell $(PYTHON) -c 'import tomllib; print(*[f for m in tomllib.load(open("signoff/obf.toml", "rb")).get("macro", []) for f in m.get("model", [])])' 2>/dev/null)
ECO_TEST_CELLS       = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ECO_TEST_VFLAGS      = --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
                       -Wno-fatal -Wno-lint -Wno-style --top-module obf_tb -o sim

$(ECO_TEST_DIR)/src/applied: $(wildcard tb/*.sv) $(ECO_TEST_PATCH)
	@test -f $(ECO_TEST_PATCH) || { echo "eco: no $(ECO_TEST_PATCH)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r tb $(@D)/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(ECO_TEST_PATCH) \
	    || { echo "eco: $(ECO_TEST_PATCH) does not apply to tb/"; exit 1; }
	@touch $@

$(ECO_TEST_RUN_LIST): design.json $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# =============================================================================
# Simulators
# =============================================================================

$(ECO_TEST_DIR)/base/files.txt   $(ECO_TEST_DIR)/base/obj/sim:   ECO_TEST_FILES = $(ECO_TEST_BASE_RTL)
$(ECO_TEST_DIR)/change/files.txt $(ECO_TEST_DIR)/change/obj/sim: ECO_TEST_FILES = $(ECO_TEST_CHANGE_RTL)
$(ECO_TEST_DIR)/base/obj/sim:   $(ECO_TEST_BASE_RTL)
$(ECO_TEST_DIR)/change/obj/sim: $(ECO_TEST_CHANGE_RTL)

# The list is rewritten only when it changes, so that another RTL folder
# rebuilds the change order's simulator even where its files are older.
$(ECO_TEST_DIR)/%/files.txt: eco-test-always
	@mkdir -p $(@D)
	@echo "$(ECO_TEST_FILES)" | cmp -s - $@ || echo "$(ECO_TEST_FILES)" > $@

$(ECO_TEST_DIR)/%/obj/sim: $(ECO_TEST_DIR)/%/files.txt $(ECO_TEST_DIR)/src/applied $(ECO_TEST_MODELS) design.json
	@command -v $(VERILATOR) > /dev/null || { echo "eco: $(VERILATOR) not found"; exit 1; }
	@test -f $(ECO_TEST_CELLS) || { echo "eco: no cell models at $(ECO_TEST_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "eco: build $*"
	@$(VERILATOR) $(ECO_TEST_VFLAGS) --Mdir $(@D) $(ECO_TEST_FILES) $(ECO_TEST_MODELS) $(ECO_TEST_CELLS) $(ECO_TEST_BENCH) \
	    > $(ECO_TEST_DIR)/$*/build.log 2>&1 \
	    || { grep -m5 -i 'error' $(ECO_TEST_DIR)/$*/build.log; echo "eco: $* failed to build"; exit 1; }

# =============================================================================
# Runs
# =============================================================================
# A run prints its final tile and its transfers into its log, which ends
# with the run's exit status, and the comparison judges them. The replay
# runs the change order on the transfers of the base run, so that both add
# the same updates in the same order whatever their stalls.

# $(call eco_test_run,SIM,FOLDER,NAME,PLUSARGS)
define eco_test_run
	@mkdir -p $(2)
	@status=0; \
	timeout $(ECO_TEST_SECONDS) $(1) $(4) +tile_dump +transfer_log > $(2)/$(3).log.new 2>&1 || status=$$?; \
	echo "exit $$status" >> $(2)/$(3).log.new; \
	mv $(2)/$(3).log.new $(2)/$(3).log
endef

eco_test_plusargs = $$(sed -n '$(1)p' $(ECO_TEST_RUN_LIST))

$(ECO_TEST_DIR)/base/run%.log: $(ECO_TEST_DIR)/base/obj/sim $(ECO_TEST_RUN_LIST)
	$(call eco_test_run,$<,$(@D),run$*,$(call eco_test_plusargs,$*))

$(ECO_TEST_DIR)/change/run%.log: $(ECO_TEST_DIR)/change/obj/sim $(ECO_TEST_RUN_LIST)
	$(call eco_test_run,$<,$(@D),run$*,$(call eco_test_plusargs,$*))

$(ECO_TEST_DIR)/replay/run%.log: $(ECO_TEST_DIR)/change/obj/sim $(ECO_TEST_DIR)/base/run%.log
	$(call eco_test_run,$<,$(@D),run$*,$$(sed -n '$*p' $(ECO_TEST_RUN_LIST) | sed 's/+test=[^ ]*/+test=replay/') +replay=$(ECO_TEST_DIR)/base/run$*.log)

$(ECO_TEST_DIR)/%/write_hit.log: $(ECO_TEST_DIR)/%/obj/sim
	$(call eco_test_run,$<,$(@D),write_hit,$(ECO_TEST_STALL_RUN))

$(ECO_TEST_DIR)/compare/run%.txt: $(foreach build,base change replay,$(ECO_TEST_DIR)/$(build)/run%.log) $(ECO_TEST_JUDGE)
	@mkdir -p $(@D)
	@name=$$(sed -n '$*p' $(ECO_TEST_RUN_LIST) | sed 's/^+//; s/ +/,/g'); \
	$(PYTHON) $(ECO_TEST_JUDGE) tiles --run $* --name "$$name" --base $(ECO_TEST_DIR)/base \
	    --change $(ECO_TEST_DIR)/change --replay $(ECO_TEST_DIR)/replay > $@.new 2>&1 || true; \
	mv $@.new $@

# =============================================================================
# Targets
# =============================================================================

ECO_TEST_RESULTS = $(foreach id,$(ECO_TEST_RUN_IDS),$(ECO_TEST_DIR)/compare/run$(id).txt)
ECO_TEST_LOGS    = $(foreach build,base change replay,$(foreach id,$(ECO_TEST_RUN_IDS),$(ECO_TEST_DIR)/$(build)/run$(id).log))

.PHONY: eco-tiles eco-stalls eco-tiles-fault eco-stalls-fault eco-test-sims eco-test-results eco-test-always
eco-test-sims: $(ECO_TEST_RUN_LIST) $(ECO_TEST_DIR)/base/files.txt $(ECO_TEST_DIR)/change/files.txt \
               $(ECO_TEST_DIR)/base/obj/sim $(ECO_TEST_DIR)/change/obj/sim
eco-test-results: $(ECO_TEST_LOGS) $(ECO_TEST_RESULTS)

# Sources and simulators first, at two builds at once, then the runs
define eco_test_prepare
	@test -n "$(ECO_TEST_RUN_IDS)" || { echo "eco: no bench runs in design.json"; exit 1; }
	@test -n "$(ECO_TEST_MODELS)" || { echo "eco: no macro models in signoff/obf.toml"; exit 1; }
	@$(if $(ECO_TEST_RTL_TARGET),$(MAKE) --no-print-directory $(ECO_TEST_RTL_TARGET))
	@test -d $(ECO_RTL_DIR) || { echo "eco: no changed RTL in $(ECO_RTL_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 eco-test-sims
endef

eco-tiles:
	$(eco_test_prepare)
	@$(MAKE) --no-print-directory -j $(ECO_TEST_JOBS) eco-test-results
	@$(PYTHON) $(ECO_TEST_JUDGE) header
	@failed=0; \
	for id in $(ECO_TEST_RUN_IDS); do \
	    result=$(ECO_TEST_DIR)/compare/run$$id.txt; \
	    test -s $$result || { echo "FAIL run $$id: no result"; failed=1; continue; }; \
	    cat $$result; \
	    grep -q '^PASS ' $$result || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-tiles: the revisions differ or a run failed"; exit 1; fi; \
	echo "eco-tiles: every run passes on both revisions with equal final tiles"

# The directed run alone, then the same rounds at the end of the same-row run
eco-stalls:
	$(eco_test_prepare)
	@test -n "$(ECO_TEST_SAME_ROW)" || { echo "eco: no same_row run in design.json"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 $(foreach build,base change,$(ECO_TEST_DIR)/$(build)/write_hit.log \
	    $(ECO_TEST_DIR)/$(build)/run$(ECO_TEST_SAME_ROW).log)
	@$(PYTHON) $(ECO_TEST_JUDGE) stalls --run "$(ECO_TEST_STALL_RUN)" \
	    --base-log $(ECO_TEST_DIR)/base/write_hit.log --change-log $(ECO_TEST_DIR)/change/write_hit.log \
	    --run "$$(sed -n '$(ECO_TEST_SAME_ROW)p' $(ECO_TEST_RUN_LIST))" \
	    --base-log $(ECO_TEST_DIR)/base/run$(ECO_TEST_SAME_ROW).log --change-log $(ECO_TEST_DIR)/change/run$(ECO_TEST_SAME_ROW).log

# Each case of the list spoils one result of a passing run, which must fail.
eco-tiles-fault:
	$(eco_test_prepare)
	@$(MAKE) --no-print-directory -j $(ECO_TEST_JOBS) eco-test-results
	@$(PYTHON) $(ECO_TEST_JUDGE) faults --base $(ECO_TEST_DIR)/base --change $(ECO_TEST_DIR)/change \
	    --replay $(ECO_TEST_DIR)/replay --cases $(ECO_TEST_CASES) --work $(ECO_TEST_DIR)/fault/tiles

# The base RTL on both sides must fail, and so must a log without its count.
eco-stalls-fault:
	@mkdir -p $(ECO_TEST_DIR)/fault
	@if $(MAKE) --no-print-directory eco-stalls ECO_RTL_DIR=rtl ECO_TEST_DIR=$(ECO_TEST_DIR)/fault/stalls \
	        > $(ECO_TEST_DIR)/fault/stalls.log 2>&1; then \
	    cat $(ECO_TEST_DIR)/fault/stalls.log; echo "eco-stalls-fault: the base passed as its own change order"; exit 1; fi
	@grep -q 'FAIL the change order stalls' $(ECO_TEST_DIR)/fault/stalls.log \
	    || { cat $(ECO_TEST_DIR)/fault/stalls.log; echo "eco-stalls-fault: failed for another reason"; exit 1; }
	@grep 'eco-stalls:' $(ECO_TEST_DIR)/fault/stalls.log
	@grep -v '^FIGURE write_hit_stall_cycles' $(ECO_TEST_DIR)/fault/stalls/change/write_hit.log \
	    > $(ECO_TEST_DIR)/fault/uncounted.log
	@if $(PYTHON) $(ECO_TEST_JUDGE) stalls --run "$(ECO_TEST_STALL_RUN)" \
	        --base-log $(ECO_TEST_DIR)/fault/stalls/base/write_hit.log \
	        --change-log $(ECO_TEST_DIR)/fault/uncounted.log; then \
	    echo "eco-stalls-fault: a log without its count passed"; exit 1; fi
	@echo "eco-stalls-fault: both spoiled inputs failed, as they must"
