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
# Faults
# ============================================================================
# Each fault runs on an RTL copy in both simulators, which must fail on the
# text given.
#   no_interlock    the interlock term taken out of the scheduler's hold, so
#                   that a first segment opens beside a sub-field that still
#                   carries its tag. In the last round of interlock_wait the
#                   new sub-field's codes then leave among the old one's.
#                   The scoreboard first reports the beats taken in behind
#                   the first segment, so the run goes on past those errors.
#   credit_reload   the count of partition 1, slot 8 loaded with 4 in every
#                   cycle, the change of mutant 0 of the second draw. No code
#                   changes, and only the input credit checker sees it.
R121_FAULT_DIRS    := $(R121_FAULTS)/no_interlock $(R121_FAULTS)/credit_reload
R121_INTERLOCK_RUN := +test=interlock_wait +max_errors=50
R121_CREDIT_RUN    := +test=smallest

# $(1) folder of an RTL copy
r121_fault_rtl = $$( { ls $(1)/rtl/ed_pkg.sv; ls $(1)/rtl/*.sv | grep -v -e '/ed_pkg.sv$$' -e '/ed_pll.sv$$'; ls models/*.sv; } | tr '\n' ' ')

# $(1) folder of an RTL copy, $(2) verilator or fourstate, $(3) run
r121_fault_run = ( DESIGN_FILE=$(R121_JSON) BUILD_DIR=$(1)/bench THREADS=$(THREADS) RTL_FILES="$(call r121_fault_rtl,$(1))" \
                   tests/run_bench.sh $(2) "$(3)"; status=$$?; cat $(1)/bench/$(2)/run.*.log; exit $$status )

.PHONY: fault-bench-r121
fault-bench-r121: FAULTS := $(R121_FAULTS)
fault-bench-r121: r121-src
	rm -rf $(R121_FAULT_DIRS) && mkdir -p $(R121_FAULT_DIRS)
	cp -r $(R121_SRC)/rtl $(R121_FAULTS)/no_interlock/rtl
	sed -i 's/(first & (~any_free | inflight))/(first \& ~any_free)/' $(R121_FAULTS)/no_interlock/rtl/ed_sched.sv
	@if grep -q 'any_free | inflight' $(R121_FAULTS)/no_interlock/rtl/ed_sched.sv \
	    || ! grep -q 'assign hold *= (first & ~any_free) |' $(R121_FAULTS)/no_interlock/rtl/ed_sched.sv; then \
	  echo "fault-bench-r121: the interlock term was not found in ed_sched.sv"; exit 1; fi
	python3 tests/credit/plant_credit_fault.py reload:1:8 $(R121_SRC)/rtl $(R121_FAULTS)/credit_reload/rtl
	$(call expect_failure,no_interlock_verilator,ERROR .*interleave on m_axis with tag,\
	  $(call r121_fault_run,$(R121_FAULTS)/no_interlock,verilator,$(R121_INTERLOCK_RUN)))
	$(call expect_failure,no_interlock_fourstate,ERROR .*interleave on m_axis with tag,\
	  $(call r121_fault_run,$(R121_FAULTS)/no_interlock,fourstate,$(R121_INTERLOCK_RUN)))
	$(call expect_failure,credit_reload_verilator,input_credits: partition 1.* slot 8: a segment sent without a credit,\
	  $(call r121_fault_run,$(R121_FAULTS)/credit_reload,verilator,$(R121_CREDIT_RUN)))
	$(call expect_failure,credit_reload_fourstate,input_credits: partition 1.* slot 8: a segment sent without a credit,\
	  $(call r121_fault_run,$(R121_FAULTS)/credit_reload,fourstate,$(R121_CREDIT_RUN)))
