# =============================================================================
# flat.mk : flat timing of the top with its four banks
# =============================================================================

FLAT_DIR       ?= $(BUILD)/flat
FLAT_SRC        = tests/flat
FLAT_SCRIPT     = $(FLAT_SRC)/flat_timing.tcl
STA            ?= sta
# The timer ends in a segmentation fault after reading the constraints when
# it runs four threads on these netlists, and runs through on one.
FLAT_THREADS   ?= 1
FLAT_TIMEOUT_S ?= 1800
FLAT_PATHS     ?= 10

# =============================================================================
# Inputs
# =============================================================================
# Both levels' final netlists and extractions. One SPEF a level serves every
# corner, and each bank copy reads the bank's under its own instance path.

FLAT_TOP_NETLIST  ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_DIR)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK_DIR)/6_final.v
FLAT_BANK_SPEF    ?= $(BANK_DIR)/6_final.spef
FLAT_COPIES       ?= u_bank0 u_bank1 u_bank2 u_bank3
FLAT_BANK_SPEFS   ?= $(foreach copy,$(FLAT_COPIES),$(copy)=$(FLAT_BANK_SPEF))
FLAT_SDC          ?= $(TOP_SDC)
FLAT_MACRO_LIBS    = $(BANK_MACRO_LIB) $(TOP_MACRO_LIB)
FLAT_TYPICAL_ONLY ?= $(BANK_SRAM) $(TOP_SRAM)

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_SCRIPT) $(FLAT_SRC)/flat.mk \
              $(wildcard $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF) $(FLAT_SDC))

# =============================================================================
# Sessions
# =============================================================================
# One corner and one mode a session, because with several corners loaded a
# generated clock's latency mixes them. Setup is judged at the slow corner,
# hold at both.

FLAT_RUNS         = func_slow func_fast shift_slow shift_fast
FLAT_CHECKS_slow  = setup hold
FLAT_CHECKS_fast  = hold
FLAT_LIBS_slow    = $(SLOW_LIB_FILES)
FLAT_LIBS_fast    = $(FAST_LIB_FILES)

flat_mode   = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

# $(call flat_session,REPORT,RUN,SDC,BANK_SPEFS)
define flat_session
	@command -v $(STA) > /dev/null || { echo "flat: $(STA) not found"; exit 1; }
	@mkdir -p $(dir $(1))
	@echo "flat: $(2)"
	@env FLAT_MODE=$(call flat_mode,$(2)) FLAT_CORNER=$(call flat_corner,$(2)) \
	    FLAT_CHECKS="$(FLAT_CHECKS_$(call flat_corner,$(2)))" FLAT_REPORT=$(1) FLAT_PATHS=$(FLAT_PATHS) \
	    FLAT_TOP=$(TOP) FLAT_BANK=$(BANK) FLAT_LIB_FILES="$(FLAT_LIBS_$(call flat_corner,$(2)))" \
	    FLAT_MACRO_LIB_FILES="$(FLAT_MACRO_LIBS)" FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEFS="$(4)" \
	    FLAT_SDC=$(3) $(PIN_CPUS) timeout $(FLAT_TIMEOUT_S) \
	    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
	    > $(1:.rpt=.log) 2>&1 \
	    || { grep -v '^Warning 1212' $(1:.rpt=.log) | tail -n 20; rm -f $(1); \
	         echo "flat: $(2) did not finish (log $(1:.rpt=.log))"; exit 1; }
endef

$(FLAT_DIR)/%.rpt: $(FLAT_INPUTS)
	$(call flat_session,$@,$*,$(FLAT_SDC),$(FLAT_BANK_SPEFS))

# =============================================================================
# Judgement
# =============================================================================
# A report passes when it ran to its end, holds every section and summary
# figure, every copy read a SPEF without warnings, every driver with a load
# is annotated, no endpoint is unconstrained and no slack is negative. Each
# report gives one row a check and a FAIL line a fault.

define FLAT_JUDGE_AWK
function fail(reason) { print "FAIL " run ": " reason; failed = 1 }
function need(key) {
    if (!(key in value) || value[key] !~ /^-?[0-9]+(\.[0-9]+)?$$/) { fail("no figure " key); return 0 }
    return 1
}
/^== /                          { section = substr($$0, 4); seen[section] = 1; next }
section == "summary" && NF == 2 { value[$$1] = $$2; next }
section == "summary"            { fail("unparsed summary line: " $$0); next }
/^spef: .* none$$/              { fail("no SPEF for " $$2) }
/^spef: .* warnings [1-9]/      { fail("SPEF of " $$2 " read with warnings") }
/slack \((MET|VIOLATED)\)/      { slacks[section]++ }
/^flat: done$$/                 { done = 1 }
/^derate: /                     { derated[$$2] = 1 }
END {
    if (!done) fail("report ends early")
    count = split(typical, masters, " ")
    for (i = 1; i <= count; i++) if (!(masters[i] in derated)) fail("typical-only macro " masters[i] " not derated")
    count = split("summary levels annotation unconstrained", sections, " ")
    for (i = 1; i <= count; i++) if (!(sections[i] in seen)) fail("no section " sections[i])
    if (need("spef_warnings") && value["spef_warnings"] > 0) fail(value["spef_warnings"] " SPEF warnings")
    if (need("unannotated_loaded") && value["unannotated_loaded"] > 0) fail(value["unannotated_loaded"] " loaded drivers unannotated")
    if (need("partially_annotated") && value["partially_annotated"] > 0) fail(value["partially_annotated"] " drivers partly annotated")
    if (need("unconstrained_endpoints") && value["unconstrained_endpoints"] > 0) fail(value["unconstrained_endpoints"] " unconstrained endpoints")
    split(run, part, "_")
    count = split(checks, names, " ")
    for (i = 1; i <= count; i++) {
        check = names[i]
        if (!((check " endpoints") in seen) || !((check " paths") in seen)) { fail("no " check " sections"); continue }
        if (!slacks[check " paths"]) fail("no " check " path with a slack")
        if (!need(check "_wns_ps") || !need(check "_tns_ps") || !need(check "_violators")) continue
        if (value[check "_wns_ps"] < 0) fail(check " slack " value[check "_wns_ps"] " ps")
        if (value[check "_tns_ps"] < 0) fail(check " TNS " value[check "_tns_ps"] " ps")
        if (value[check "_violators"] > 0) fail(value[check "_violators"] " " check " violators")
        printf "%-6s %-6s %-6s %9.1f %9.1f %10d %13d %11d\n", part[1], part[2], check, value[check "_wns_ps"], \
            value[check "_tns_ps"], value[check "_violators"], value["unconstrained_endpoints"], value["unannotated_loaded"]
    }
    exit failed
}
endef
export FLAT_JUDGE_AWK

FLAT_HEADER = printf '%-6s %-6s %-6s %9s %9s %10s %13s %11s\n' mode corner check wns_ps tns_ps violators unconstrained unannotated

# $(call flat_judge,REPORT,RUN)
flat_judge = awk -v run=$(2) -v typical="$(FLAT_TYPICAL_ONLY)" -v checks="$(FLAT_CHECKS_$(call flat_corner,$(2)))" "$$FLAT_JUDGE_AWK" $(1)

# =============================================================================
# Targets
# =============================================================================

FLAT_REPORTS = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

.PHONY: flat-timing flat-timing-fault
.NOTPARALLEL: flat-timing flat-timing-fault

flat-timing: $(FLAT_REPORTS)
	@passed=0; failed=0; \
	{ echo "flat: $(TOP) with $(FLAT_COPIES) at $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- $(FLAT_SRC) $(FLAT_SDC))" || echo ' (changed)')"; \
	  sha256sum $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) | cut -c1-12,65-; \
	  $(FLAT_HEADER); \
	  $(foreach run,$(FLAT_RUNS),if $(call flat_judge,$(FLAT_DIR)/$(run).rpt,$(run)); then passed=$$((passed + 1)); \
	      else failed=$$((failed + 1)); fi;) \
	  echo "worst slack by level"; \
	  $(foreach run,$(FLAT_RUNS),sed -n '/^== levels/,/^== /{/^== /d;s/^/$(run) /;p}' $(FLAT_DIR)/$(run).rpt;) \
	  echo "flat-timing: $$passed passed, $$failed failed"; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; test $$failed -eq 0

# The check must fail on a bank copy without its SPEF and on a clock period
# cut to 1050 ps in a copy of the constraints, which sets the functional
# period ahead of the constraints that it reads.
FLAT_FAULT_DIR    = $(FLAT_DIR)/fault
FLAT_FAULT_COPY   = u_bank3
FLAT_FAULT_PERIOD ?= 1050

flat-timing-fault: $(FLAT_INPUTS)
	$(call flat_session,$(FLAT_FAULT_DIR)/no_spef.rpt,func_slow,$(FLAT_SDC),$(filter-out $(FLAT_FAULT_COPY)=%,$(FLAT_BANK_SPEFS)))
	@if $(call flat_judge,$(FLAT_FAULT_DIR)/no_spef.rpt,func_slow) > $(FLAT_FAULT_DIR)/no_spef.txt; then \
	    cat $(FLAT_FAULT_DIR)/no_spef.txt; echo "flat: the check passed $(FLAT_FAULT_COPY) without its SPEF"; exit 1; fi
	@cat $(FLAT_FAULT_DIR)/no_spef.txt
	@grep -q "no SPEF for $(FLAT_FAULT_COPY)" $(FLAT_FAULT_DIR)/no_spef.txt || { echo "flat: no finding of the missing SPEF"; exit 1; }
	@grep -q "loaded drivers unannotated" $(FLAT_FAULT_DIR)/no_spef.txt || { echo "flat: no finding of unannotated drivers"; exit 1; }

	@{ echo "set obf_func_period_ps $(FLAT_FAULT_PERIOD)"; grep -v '^set obf_func_period_ps' $(FLAT_SDC); } > $(FLAT_FAULT_DIR)/tight.sdc
	@! cmp -s $(FLAT_SDC) $(FLAT_FAULT_DIR)/tight.sdc || { echo "flat: no clock period to cut in $(FLAT_SDC)"; exit 1; }
	$(call flat_session,$(FLAT_FAULT_DIR)/tight.rpt,func_slow,$(FLAT_FAULT_DIR)/tight.sdc,$(FLAT_BANK_SPEFS))
	@if $(call flat_judge,$(FLAT_FAULT_DIR)/tight.rpt,func_slow) > $(FLAT_FAULT_DIR)/tight.txt; then \
	    cat $(FLAT_FAULT_DIR)/tight.txt; echo "flat: the check passed a $(FLAT_FAULT_PERIOD) ps clock"; exit 1; fi
	@cat $(FLAT_FAULT_DIR)/tight.txt
	@grep -q "FAIL func_slow: setup slack -" $(FLAT_FAULT_DIR)/tight.txt || { echo "flat: no finding of negative setup slack"; exit 1; }
	@echo "flat: the check failed on both faults"

signoff-own: flat-timing
