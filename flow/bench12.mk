# ----------------------------------------------------------------------------
# bench12.mk - credit testbench of release 1.2 and its faults
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/r12.mk, whose patched sources of
# release 1.2 the bench reads.

CREDIT_CHECKS := $(BUILD)/checks_credit
CREDIT_TOML   := signoff/allium_ed_r12.toml

# the run of the extra bench
CREDIT_RUN = $(shell python3 -c "import tomllib; print([entry for entry in tomllib.load(open('$(CREDIT_TOML)', 'rb'))['extra_bench'] \
               if entry['top'] == 'ed_credit_tb'][0]['plusargs'][0])")

# $(1) a simulation, which fails unless it prints BENCH PASS and no BENCH FAIL
credit_verdict = ( $(1) ) 2>&1 | awk '{ print } /^BENCH PASS$$/ { pass = 1 } /BENCH FAIL/ { fail = 1 } \
                   END { exit !(pass && !fail) }'

# $(1) design file, $(2) folder of a faulty RTL copy or empty
credit_design = python3 tests/credit/credit_design.py $(CREDIT_TOML) $(R12_SRC)/design.json $(R12_BUILD) $(2) \
                  > $(1) || { rm -f $(1); exit 1; }

# ============================================================================
# Credit testbench
# ============================================================================
# The runs of its extra bench in the 1.2 configuration, in Verilator and in
# four states
.PHONY: check-bench-credit
check-bench-credit: r12-src
	@mkdir -p $(CREDIT_CHECKS)
	$(call credit_design,$(CREDIT_CHECKS)/design.json)
	DESIGN_FILE=$(CREDIT_CHECKS)/design.json BUILD_DIR=$(CREDIT_CHECKS)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all

# ============================================================================
# Faults
# ============================================================================
# The count of partition 1, slot 12 is loaded with 4 in every cycle, so the
# scheduler sends into a full slot during a stall. The bench is built as
# sign-off builds it, without the partition checkers, because the checker
# segment_not_lost would stop the run first. Each simulator must fail on
# the codes.
CREDIT_FAULT     ?= reload:1:12
CREDIT_FAULT_DIR := $(CREDIT_CHECKS)/fault

.PHONY: fault-bench-credit
fault-bench-credit: r12-src
	@mkdir -p $(CREDIT_FAULT_DIR) $(FAULTS)
	python3 tests/credit/plant_credit_fault.py $(CREDIT_FAULT) $(R12_SRC)/rtl $(CREDIT_FAULT_DIR)/rtl
	$(call credit_design,$(CREDIT_FAULT_DIR)/design.json,$(CREDIT_FAULT_DIR)/rtl)
	python3 -c "import json; design = json.load(open('$(CREDIT_FAULT_DIR)/design.json')); \
	  print('\n'.join([f for f in design['files'] if not f.endswith('/ed_pll.sv')] + design['bench']['files']))" \
	  > $(CREDIT_FAULT_DIR)/files.f
	ls models/*.sv >> $(CREDIT_FAULT_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -j $(THREADS) --top-module ed_credit_tb -Mdir $(CREDIT_FAULT_DIR)/obj -o bench \
	  -f $(CREDIT_FAULT_DIR)/files.f > $(CREDIT_FAULT_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(CREDIT_FAULT_DIR)/build.log; exit 1; }
	$(call expect_failure,credit_verilator,^ERROR .*m_axis codes differ,\
	  $(call credit_verdict,$(CREDIT_FAULT_DIR)/obj/bench +verilator+seed+1 $(CREDIT_RUN) +period_ns=20.0))
	$(call expect_failure,credit_fourstate,^ERROR .*m_axis codes differ,\
	  $(call credit_verdict,$(SIMULATE) -f $(CREDIT_FAULT_DIR)/files.f --top ed_credit_tb $(CREDIT_RUN) +period_ns=20.0))

# ============================================================================
# Counts that a stall can reach
# ============================================================================
# Each of the 32 counts of an eye never runs out in turn, one Verilator run
# each from one build. A run that fails caught its count. This is a record,
# not a check, so the runner's verdict is not used.
CREDIT_SWEEP := $(CREDIT_CHECKS)/sweep

.PHONY: sweep-bench-credit
sweep-bench-credit: r12-src
	@mkdir -p $(CREDIT_SWEEP)
	python3 tests/credit/plant_credit_fault.py reload:any $(R12_SRC)/rtl $(CREDIT_SWEEP)/rtl
	$(call credit_design,$(CREDIT_SWEEP)/design.json,$(CREDIT_SWEEP)/rtl)
	run=$$(python3 -c "import json; print(json.load(open('$(CREDIT_SWEEP)/design.json'))['bench']['plusargs'][0])"); \
	set --; for count in $$(seq 0 31); do set -- "$$@" "$$run +credit_fault=$$count"; done; \
	DESIGN_FILE=$(CREDIT_SWEEP)/design.json BUILD_DIR=$(CREDIT_SWEEP)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh verilator "$$@" > $(CREDIT_SWEEP)/runs.log 2>&1 || true
	@awk '$$1 ~ /credit_fault=/ { split($$1, field, "credit_fault="); count = field[2] + 0; runs++; \
	       printf "partition %d, slot %2d: %s\n", int(count / 16), count % 16, $$2 == "FAIL" ? "caught" : "survives" } \
	     END { if (runs != 32) { print "sweep-bench-credit: " runs + 0 " of 32 runs in the log"; exit 1 } }' \
	  $(CREDIT_SWEEP)/runs.log > $(CREDIT_SWEEP)/counts.txt || { cat $(CREDIT_SWEEP)/counts.txt; exit 1; }
	@cat $(CREDIT_SWEEP)/counts.txt
