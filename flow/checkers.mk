# ----------------------------------------------------------------------------
# checkers.mk - partition checkers against planted RTL faults
# ----------------------------------------------------------------------------

.PHONY: check-checkers

# A clean copy of the RTL must pass the unit testbench with no checker
# firing, and each of nine planted copies must stop on its own checker.
check-checkers:
	BUILD_DIR=$(BUILD)/checks/checkers THREADS=$(THREADS) bash tests/checkers/run_planted.sh
