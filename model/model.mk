# ============================================================================
# model.mk : protocol model checks (make model)
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL    := $(.DEFAULT_GOAL)
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# One check: generate, compile, run
# ----------------------------------------------------------------------------

# A time-out, an error, a deadlock or a missing summary line fails the run.
define model_check
	@echo "model $(1)"
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_OUT)/$(1).c $(2)
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@status=0; \
	 timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	 if [ $$status -eq 124 ]; then \
	   echo "model $(1): timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	 fi; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$(1).log; then \
	   grep -A3 "error trace for\|deadlock\|violated" $(MODEL_OUT)/$(1).log | head -n 20 || true; \
	   echo "model $(1): failed, see $(MODEL_OUT)/$(1).log"; exit 1; \
	 fi; \
	 grep "states, .* rules fired" $(MODEL_OUT)/$(1).log | sed 's/^[[:space:]]*/  /'
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# The change order is the same pipeline with its switch set.
model: model-tools
	@sed 's/^\(  CHANGE_ORDER *: *\)false;/\1true;/' $(MODEL_DIR)/obf_pipeline.m \
	    > $(MODEL_OUT)/obf_pipeline_eco.m
	@grep -q '^  CHANGE_ORDER *: *true;' $(MODEL_OUT)/obf_pipeline_eco.m \
	    || { echo "model: change-order switch not found"; exit 1; }
	$(call model_check,obf_messages,$(MODEL_DIR)/obf_messages.m)
	$(call model_check,obf_pipeline,$(MODEL_DIR)/obf_pipeline.m)
	$(call model_check,obf_pipeline_eco,$(MODEL_OUT)/obf_pipeline_eco.m)

# Included ahead of the first target, this file must not become the default.
.DEFAULT_GOAL := $(MODEL_GOAL)
