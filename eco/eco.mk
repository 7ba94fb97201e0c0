# =============================================================================
# eco.mk : change-order copy of the RTL and its trace comparison
# =============================================================================

ECO_DIR          = $(BUILD)/eco
ECO_SRC         ?= $(ECO_DIR)/src
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_TB_PATCH    ?= $(wildcard eco/tb.patch)
ECO_REF_DIR     ?= $(ECO_DIR)/reference
ECO_REF_PATCHES ?= $(ECO_RTL_PATCH)
ECO_REF_FROZEN   = $(wildcard tests/traces/reference/*.sv)
ECO_PATCH        = patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=-

ECO_BASE_RTL     = $(wildcard rtl/*.sv)
ECO_BASE_TB      = $(wildcard tb/*)
ECO_BASE_SIM     = $(wildcard sim/*.sv)

# $(call eco_apply,PATCH,FOLDER,PREFIX): shell commands that apply one patch,
# which may change files under PREFIX only
eco_apply = test -s $(1) || { echo "eco: patch $(1) is missing or empty"; exit 1; }; \
            ! grep '^+++ ' $(1) | grep -v '^+++ b/$(3)/' || { echo "eco: $(1) changes files outside $(3)/"; exit 1; }; \
            grep -q '^@@ ' $(1) || { echo "eco: $(1) holds no hunk"; exit 1; }; \
            echo "eco: apply $(1)"; \
            $(ECO_PATCH) -d $(2) < $(1) | sed 's/^/  /' || { echo "eco: $(1) does not apply to $(2)"; exit 1; }

# =============================================================================
# Copy under build/eco/src
# =============================================================================
# Each part is copied whole from the committed base and then patched, into a
# fresh folder that replaces the old one only after every hunk applied.

$(ECO_SRC)/rtl.hash: FORCE
	@test -f $(ECO_RTL_PATCH) || { echo "eco: no RTL patch $(ECO_RTL_PATCH)"; exit 1; }
	$(call hash_files,$(ECO_BASE_RTL) $(ECO_RTL_PATCH),$(ECO_BASE_RTL) $(ECO_RTL_PATCH))

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.hash
	@rm -rf $@ $(ECO_SRC)/rtl $(ECO_SRC)/rtl.new $(ECO_SRC)/design.json $(ECO_SRC)/obf_bank.json
	@mkdir -p $(ECO_SRC)/rtl.new/rtl
	@cp $(ECO_BASE_RTL) $(ECO_SRC)/rtl.new/rtl/
	@$(call eco_apply,$(ECO_RTL_PATCH),$(ECO_SRC)/rtl.new,rtl)
	@rm -rf $(ECO_SRC)/rtl && mv $(ECO_SRC)/rtl.new/rtl $(ECO_SRC)/rtl && rmdir $(ECO_SRC)/rtl.new
	@touch $@

$(ECO_SRC)/tb.hash: FORCE
	$(call hash_files,$(ECO_BASE_TB) $(ECO_TB_PATCH),$(ECO_BASE_TB) $(ECO_TB_PATCH))

$(ECO_SRC)/tb.done: $(ECO_SRC)/tb.hash
	@rm -rf $@ $(ECO_SRC)/tb $(ECO_SRC)/tb.new $(ECO_SRC)/design.json $(ECO_SRC)/obf_bank.json
	@mkdir -p $(ECO_SRC)/tb.new/tb
	@cp $(ECO_BASE_TB) $(ECO_SRC)/tb.new/tb/
	@$(if $(ECO_TB_PATCH),$(call eco_apply,$(ECO_TB_PATCH),$(ECO_SRC)/tb.new,tb),echo "eco: no testbench patch, tb/ copied as it is")
	@rm -rf $(ECO_SRC)/tb && mv $(ECO_SRC)/tb.new/tb $(ECO_SRC)/tb && rmdir $(ECO_SRC)/tb.new
	@touch $@

$(ECO_SRC)/sim.hash: FORCE
	$(call hash_files,$(ECO_BASE_SIM),$(ECO_BASE_SIM))

$(ECO_SRC)/sim.done: $(ECO_SRC)/sim.hash
	@rm -rf $@ $(ECO_SRC)/sim && mkdir -p $(ECO_SRC)/sim
	@cp $(ECO_BASE_SIM) $(ECO_SRC)/sim/
	@touch $@

# =============================================================================
# Design descriptions
# =============================================================================
# Every path under rtl/, tb/ or sim/ is turned into its copy, and each copy
# must exist. Clocks, constraints, documents and runs stay those of the base.

ECO_DESCRIBE = $(PYTHON) -c 'import json, os, re, sys; \
    source, target, prefix = sys.argv[1:]; \
    move = lambda x: {k: move(v) for k, v in x.items()} if isinstance(x, dict) \
        else [move(v) for v in x] if isinstance(x, list) \
        else prefix + "/" + x if isinstance(x, str) and re.match(r"(rtl|tb|sim)/", x) else x; \
    design = move(json.load(open(source))); \
    paths = design["files"] + design["bench"]["files"] + [design["model"]]; \
    missing = [p for p in paths if not os.path.isfile(p)]; \
    sys.exit("eco: %s names missing files: %s" % (target, " ".join(missing))) if missing else None; \
    json.dump(design, open(target, "w"), indent=2); \
    open(target, "a").write("\n")'

ECO_PARTS = $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done $(ECO_SRC)/sim.done

# The descriptions that the copies start from: the base's, or a speed
# grade's (flow/grade.mk), which differ in clocks and constraints only.
ECO_DESIGN_SOURCE      ?= design.json
ECO_BANK_DESIGN_SOURCE ?= designs/obf_bank.json

$(ECO_SRC)/design.json: $(ECO_DESIGN_SOURCE) $(ECO_PARTS) eco/eco.mk
	@$(ECO_DESCRIBE) $< $@ $(ECO_SRC)

$(ECO_SRC)/obf_bank.json: $(ECO_BANK_DESIGN_SOURCE) $(ECO_PARTS) eco/eco.mk
	@$(ECO_DESCRIBE) $< $@ $(ECO_SRC)

# =============================================================================
# Patched loop-closure reference
# =============================================================================
# The frozen reference files stand in for their RTL files in a copy of rtl/,
# so that the patch applies exactly as it does to the RTL. Only the frozen
# files are kept.

$(ECO_REF_DIR)/reference.hash: FORCE
	@test -n "$(ECO_REF_FROZEN)" || { echo "eco: no frozen reference files"; exit 1; }
	@for patch in $(ECO_REF_PATCHES); do test -f $$patch || { echo "eco: no patch $$patch"; exit 1; }; done
	$(call hash_files,$(ECO_BASE_RTL) $(ECO_REF_FROZEN) $(ECO_REF_PATCHES),$(ECO_REF_FROZEN) $(ECO_REF_PATCHES))

$(ECO_REF_DIR)/reference.done: $(ECO_REF_DIR)/reference.hash
	@rm -rf $@ $(ECO_REF_DIR)/tree $(ECO_REF_DIR)/*.sv && mkdir -p $(ECO_REF_DIR)/tree/rtl
	@cp $(ECO_BASE_RTL) $(ECO_REF_DIR)/tree/rtl/
	@cp $(ECO_REF_FROZEN) $(ECO_REF_DIR)/tree/rtl/
	@for patch in $(ECO_REF_PATCHES); do $(call eco_apply,$$patch,$(ECO_REF_DIR)/tree,rtl); done
	@cp $(foreach file,$(ECO_REF_FROZEN),$(ECO_REF_DIR)/tree/rtl/$(notdir $(file))) $(ECO_REF_DIR)/
	@rm -rf $(ECO_REF_DIR)/tree
	@touch $@

# =============================================================================
# Trace comparison of the change order
# =============================================================================
# The comparison of the loop closure runs on the copies: every bench run on
# the patched RTL and on the patched RTL with the patched reference in place
# of its combining file.

ECO_TRACE_DIR    ?= $(ECO_DIR)/traces
ECO_TRACE_MODELS  = $(patsubst sim/%,$(ECO_SRC)/sim/%,$(TRACE_MODELS))
ECO_TRACE_ARGS    = TRACE_DESIGN=$(ECO_SRC)/design.json TRACE_MODELS="$(ECO_TRACE_MODELS)"

.PHONY: eco-src eco-reference eco-traces eco-src-fault eco-traces-fault
eco-src: $(ECO_SRC)/design.json $(ECO_SRC)/obf_bank.json

eco-reference: $(ECO_REF_DIR)/reference.done

eco-traces: eco-src eco-reference
	@$(MAKE) --no-print-directory traces $(ECO_TRACE_ARGS) TRACE_REF_DIR=$(ECO_REF_DIR) TRACE_DIR=$(ECO_TRACE_DIR)

# =============================================================================
# Failing demonstrations
# =============================================================================
# Each passes only when its check failed as it must. The stale patch differs
# from the RTL in one context line, so it would apply with fuzz but must not
# here. The fault patch makes the patched reference stall on a same-row
# update in A3 again, which the bench accepts and the traces must not.

ECO_FAULT_DIR     = $(ECO_DIR)/fault
ECO_STALE_PATCH   = tests/cases/eco_rtl_stale.patch
ECO_FAULT_PATCH   = tests/cases/eco_combine_a3_stall.patch

eco-src-fault:
	@if $(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_FAULT_DIR)/src ECO_RTL_PATCH=$(ECO_STALE_PATCH); then \
	    echo "eco-src-fault: the stale patch was applied"; exit 1; \
	fi
	@test ! -e $(ECO_FAULT_DIR)/src/rtl.done || { echo "eco-src-fault: a copy was left marked as built"; exit 1; }
	@echo "eco-src-fault: the stale patch failed the copy as it must"

eco-traces-fault: eco-src
	@$(MAKE) --no-print-directory eco-reference ECO_REF_DIR=$(ECO_FAULT_DIR)/reference \
	    ECO_REF_PATCHES="$(ECO_RTL_PATCH) $(ECO_FAULT_PATCH)"
	@rm -rf $(ECO_FAULT_DIR)/traces/compare
	@if $(MAKE) --no-print-directory traces $(ECO_TRACE_ARGS) TRACE_REF_DIR=$(ECO_FAULT_DIR)/reference \
	    TRACE_DIR=$(ECO_FAULT_DIR)/traces; then \
	    echo "eco-traces-fault: the comparison passed a wrong reference"; exit 1; \
	fi
	@grep -l 'first difference' $(ECO_FAULT_DIR)/traces/compare/*.txt > /dev/null \
	    || { echo "eco-traces-fault: no run differed, so the failure came from elsewhere"; exit 1; }
	@echo "eco-traces-fault: the comparison failed on the wrong reference as it must"
