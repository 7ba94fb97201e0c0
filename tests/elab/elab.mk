# =============================================================================
# elab.mk : elaboration check of the bank size
# =============================================================================

.PHONY: rows-check rows-check-fault
rows-check:
	ELAB="$(SIM_ELAB)" tests/elab/rows_check.sh 768

# A size that the RTL supports must make the check fail.
rows-check-fault:
	@if ELAB="$(SIM_ELAB)" tests/elab/rows_check.sh 1024; then \
	    echo "rows-check-fault: the check passed at 1024"; exit 1; fi
	@echo "rows-check-fault: the check refused a supported size, as it must"

signoff-own: rows-check
