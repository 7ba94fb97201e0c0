# =============================================================================
# mutants.mk : proof and faulty copies of the extra mutant bench
# =============================================================================

.PHONY: mutant-proof mutant-bench-faults mutant-checks
mutant-proof:
	OUT=$(ROOT)/$(BUILD)/tb/mutants tests/mutants/prove_lane_ingress.sh

mutant-bench-faults:
	OUT=$(ROOT)/$(BUILD)/tb/mutant_faults tests/mutants/bench_faults.sh

mutant-checks: mutant-proof mutant-bench-faults

signoff: mutant-checks
