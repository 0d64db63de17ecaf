# ----------------------------------------------------------------------------
# formal_induct.mk - induction proofs of the error-row mutants
# ----------------------------------------------------------------------------
# Included by the root Makefile after formal.mk. Not part of CI.

# Survivors of the ECO configuration's second draw in the error-row buffer,
# each followed by its control
.PHONY: formal-mutants-eco-err-row-induct
formal-mutants-eco-err-row-induct:
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_4 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_4_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_27 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_27_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_104 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_104_control different
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_102 equivalent
	BUILD_DIR=$(FORMAL) tests/formal/prove_err_row_induct.sh seed2_102_control different
