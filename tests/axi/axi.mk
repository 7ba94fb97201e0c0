# =============================================================================
# axi.mk : AXI4 slave bench on the RTL and a faulty copy
# =============================================================================

.PHONY: axi-bench-faults
axi-bench-faults:
	OUT=$(ROOT)/$(BUILD)/tb/axi_faults tests/axi/bench_faults.sh

signoff: axi-bench-faults
ci-checks: axi-bench-faults
