# ----------------------------------------------------------------------------
# r121_bench.mk - bench checks of the release 1.2.1 tag interlock
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/r121.mk and run in the release 1.2
# make (make r12-check-bench-r121), on the patched copy in R121_SRC.

R121_CHECKS := $(BUILD)/checks_r121
R121_FAULTS := $(BUILD)/faults/r121

# ============================================================================
# Every bench run of release 1.2.1
# ============================================================================
# The runs of the copy's design file and those that both run lists move to
# the extra bench, in Verilator and in four states
R121_EXTRA_RUNS = $(shell awk '$$1 == "extra" {print "+test=" $$2}' eco/mirror/tests.txt eco/interlock/tests.txt)

.PHONY: check-bench-r121
check-bench-r121: r121-src
	DESIGN_FILE=$(R121_JSON) BUILD_DIR=$(R121_CHECKS)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all $$(python3 -c "import json; print(' '.join(json.load(open('$(R121_JSON)'))['bench']['plusargs']))") \
	  $(R121_EXTRA_RUNS)

# ============================================================================
# Four-state run of the patched RTL
# ============================================================================
# A core reset and a loss of lock, each while a first segment is held
R121_XPROP_RUN ?= +test=interlock_reset

.PHONY: check-xprop-r121
check-xprop-r121: r121-src
	DESIGN_FILE=$(R121_JSON) XPROP_RUN=$(R121_XPROP_RUN) BUILD_DIR=$(R121_CHECKS)/xprop bash tests/check_xprop.sh

# ============================================================================
# Credit testbench
# ============================================================================
# The credit bench of the 1.2.1 configuration's extra bench, unchanged, on
# the patched copy
.PHONY: check-bench-credit-r121
check-bench-credit-r121: r121-src
	@mkdir -p $(R121_CHECKS)/credit
	python3 tests/credit/credit_design.py $(R121_TOML) $(R121_JSON) $(BUILD) > $(R121_CHECKS)/credit/design.json \
	  || { rm -f $(R121_CHECKS)/credit/design.json; exit 1; }
	DESIGN_FILE=$(R121_CHECKS)/credit/design.json BUILD_DIR=$(R121_CHECKS)/credit/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all

# ============================================================================
# Fault
# ============================================================================
# The RTL copy with the interlock term taken out of the scheduler's hold, so
# that a first segment opens beside a sub-field that still carries its tag.
# The scoreboard first reports the beats taken in behind the held first
# segment, so the run goes on past that error until the tag interleave
# check fires on m_axis.
R121_FAULT_DIR := $(R121_FAULTS)/no_interlock
R121_FAULT_RUN := +test=interlock_beside +max_errors=20
R121_FAULT_RTL  = $$( { ls $(R121_FAULT_DIR)/rtl/ed_pkg.sv; ls $(R121_FAULT_DIR)/rtl/*.sv \
                    | grep -v -e '/ed_pkg.sv$$' -e '/ed_pll.sv$$'; ls models/*.sv; } | tr '\n' ' ')

.PHONY: fault-bench-r121
fault-bench-r121: FAULTS := $(R121_FAULTS)
fault-bench-r121: r121-src
	rm -rf $(R121_FAULT_DIR) && mkdir -p $(R121_FAULT_DIR)
	cp -r $(R121_SRC)/rtl $(R121_FAULT_DIR)/rtl
	sed -i 's/(first & (~any_free | inflight))/(first \& ~any_free)/' $(R121_FAULT_DIR)/rtl/ed_sched.sv
	@if grep -q 'any_free | inflight' $(R121_FAULT_DIR)/rtl/ed_sched.sv \
	    || ! grep -q 'assign hold *= (first & ~any_free) |' $(R121_FAULT_DIR)/rtl/ed_sched.sv; then \
	  echo "fault-bench-r121: the interlock term was not found in ed_sched.sv"; exit 1; fi
	$(call expect_failure,no_interlock,ERROR .*interleave on m_axis with tag,\
	  ( DESIGN_FILE=$(R121_JSON) BUILD_DIR=$(R121_FAULT_DIR)/bench THREADS=$(THREADS) RTL_FILES="$(R121_FAULT_RTL)" \
	    tests/run_bench.sh verilator "$(R121_FAULT_RUN)"; status=$$?; \
	    cat $(R121_FAULT_DIR)/bench/verilator/run.*.log; exit $$status ))
