# ----------------------------------------------------------------------------
# formal.mk - formal proofs of the surviving mutants
# ----------------------------------------------------------------------------
# Included by the root Makefile. Not part of CI.

FORMAL := $(BUILD)/formal

.PHONY: formal-mutants

# Each proof is followed by its control, a mutant of the same expression
# that does change the outputs and must end in a counterexample.
formal-mutants:
	BUILD_DIR=$(FORMAL) tests/formal/prove_mutant.sh 18 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_mutant.sh 18_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_mutant.sh 27 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_mutant.sh 27_control different
