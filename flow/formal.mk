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

# The survivor of the ECO configuration's second draw that changes no
# output, mutant 25 of the input buffer, and its control
.PHONY: formal-mutants-eco
formal-mutants-eco:
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_25 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_25_control different

# Survivors of the same draw in the error-row buffer, each followed by its
# control. The proofs end undecided at the time limit so far, so this target
# fails and stays apart from the one above.
.PHONY: formal-mutants-eco-err-row
formal-mutants-eco-err-row:
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_4 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_4_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_27 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_27_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_104 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_104_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_102 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_eco_mutant.sh seed2_102_control different
