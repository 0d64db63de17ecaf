# ----------------------------------------------------------------------------
# r13_bench.mk - bench checks of the release 1.3 speed grade
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/r13.mk. The checks run on the
# patched copy in R13_SRC, and on the routed netlists for the core period.

R13_CHECKS  := $(R13_BUILD)/checks_bench
R13_TOML    := signoff/allium_ed_r13.toml
R13_SDC     := constraints/r13/allium_ed_func.sdc
R13_MONITOR := tests/r13/ed_core_period_monitor.sv

# every run of the design file and of the configuration's extra bench on the
# same top, one a line
r13_runs = python3 -c "import json, tomllib; \
             runs = json.load(open('$(R13_JSON)'))['bench']['plusargs']; \
             extra = tomllib.load(open('$(R13_TOML)', 'rb')).get('extra_bench', []); \
             runs += [run for entry in extra if entry['top'] == 'allium_ed_tb' for run in entry['plusargs']]; \
             print('\n'.join(runs))"

# $(1) design file of the copy with the period monitor beside the bench
r13_monitor_design = python3 -c "import json; design = json.load(open('$(R13_JSON)')); \
                       design['bench']['files'].append('$(R13_MONITOR)'); print(json.dumps(design, indent=2))" \
                       > $(1) || { rm -f $(1); exit 1; }

# $(1) SDC. Prints the core period in ns from the SDC's 'set core_period'
# line, in ps, and fails unless exactly one such line gives a number.
r13_core_period = awk '$$1 == "set" && $$2 == "core_period" { found++; \
                         if ($$3 ~ /^[0-9]+(\.[0-9]+)?$$/) period = $$3 / 1000 } \
                       END { if (found != 1 || period <= 0) { \
                               printf "CORE PERIOD FAIL: %d set core_period lines with a period in ps in %s\n", \
                                 found, "$(1)" > "/dev/stderr"; exit 1 } \
                             printf "%.4f\n", period }' $(1)

# ============================================================================
# Every bench run of release 1.3
# ============================================================================
# Both simulators run each run with the period monitor bound into the bench.
# Every log must hold the monitor's pass line as well as the bench's.
.PHONY: check-bench-r13
check-bench-r13: r13-src
	rm -rf $(R13_CHECKS)/bench && mkdir -p $(R13_CHECKS)/bench
	$(call r13_monitor_design,$(R13_CHECKS)/bench/design.json)
	period=$$($(call r13_core_period,$(R13_SDC))) || exit 1; \
	mapfile -t runs < <($(r13_runs)) && [ $${#runs[@]} -gt 0 ] || { echo "check-bench-r13: no runs"; exit 1; }; \
	status=0; \
	DESIGN_FILE=$(R13_CHECKS)/bench/design.json BUILD_DIR=$(R13_CHECKS)/bench/runs THREADS=$(THREADS) \
	  tests/run_bench.sh all "$${runs[@]/%/ +core_period_ns=$$period}" || status=$$?; \
	grep -h 'CORE PERIOD FAIL' $(R13_CHECKS)/bench/runs/*/run.*.log | sort | uniq -c || true; \
	logs=$$(ls $(R13_CHECKS)/bench/runs/*/run.*.log 2>/dev/null | wc -l); \
	passed=$$(grep -l '^CORE PERIOD PASS' $(R13_CHECKS)/bench/runs/*/run.*.log 2>/dev/null | wc -l); \
	echo "check-bench-r13: clk_core_out within 1% of $$period ns in $$passed of $$((2 * $${#runs[@]})) runs"; \
	[ $$status -eq 0 ] && [ $$logs -eq $$((2 * $${#runs[@]})) ] && [ $$passed -eq $$logs ]

# ============================================================================
# Four-state run of the patched RTL
# ============================================================================
R13_XPROP_RUN ?= +test=interlock_reset $(R13_STRAPS)

.PHONY: check-xprop-r13
check-xprop-r13: r13-src
	DESIGN_FILE=$(R13_JSON) XPROP_RUN="$(R13_XPROP_RUN)" BUILD_DIR=$(R13_CHECKS)/xprop bash tests/check_xprop.sh

# ============================================================================
# Credit testbench
# ============================================================================
# The credit bench of the 1.3 configuration's extra bench, with its straps
.PHONY: check-bench-credit-r13
check-bench-credit-r13: r13-src
	@mkdir -p $(R13_CHECKS)/credit
	python3 tests/credit/credit_design.py $(R13_TOML) $(R13_JSON) $(R13_BUILD) > $(R13_CHECKS)/credit/design.json \
	  || { rm -f $(R13_CHECKS)/credit/design.json; exit 1; }
	DESIGN_FILE=$(R13_CHECKS)/credit/design.json BUILD_DIR=$(R13_CHECKS)/credit/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all

# ============================================================================
# Core period of the routed netlists
# ============================================================================
# The top testbench and the period monitor on the routed top and partition
# netlists, in Verilator. Point the two netlists elsewhere to check another
# layout, for example release 1.2.1's, which has the same function:
#   R13_TOP_NETLIST=build/r12/signoff/allium_ed_r121/layout/final.v
#   R13_PART_NETLIST=build/r12/signoff/ed_part/layout/final.v
R13_TOP_NETLIST  ?= $(R13_BUILD)/signoff/allium_ed/layout/final.v
R13_PART_NETLIST ?= $(R13_BUILD)/signoff/ed_part/layout/final.v
R13_NETLIST_DIR  := $(R13_CHECKS)/netlist
R13_NETLIST_LIBS  = $(TYPICAL_LIBS)
R13_NETLIST_BENCH = $(R13_SRC)/tb/ed_tb_pkg.sv $(R13_SRC)/tb/allium_ed_tb.sv $(R13_MONITOR)

# The build takes about ten minutes and is kept while its inputs stay the
# same.
$(R13_CHECKS)/stamps/netlist: $(R13_SRC)/stamp FORCE
	@for file in $(R13_TOP_NETLIST) $(R13_PART_NETLIST); do \
	  [ -f $$file ] || { echo "netlist bench of 1.3: FAIL, no netlist $$file"; exit 1; }; done
	$(call content_stamp,$(R13_TOP_NETLIST) $(R13_PART_NETLIST) $(R13_NETLIST_BENCH) tests/r13/netlist_bench.sh \
	  $(wildcard models/*.sv),$(R13_TOP_NETLIST) $(R13_PART_NETLIST) $(R13_NETLIST_LIBS))

$(R13_NETLIST_DIR)/obj/bench: $(R13_CHECKS)/stamps/netlist
	NETLIST_TOP=$(R13_TOP_NETLIST) NETLIST_PART=$(R13_PART_NETLIST) NETLIST_LIBS="$(R13_NETLIST_LIBS)" \
	  BENCH_FILES="$(R13_NETLIST_BENCH)" BUILD_DIR=$(R13_NETLIST_DIR) THREADS=$(THREADS) \
	  tests/r13/netlist_bench.sh build

R13_NETLIST_RUN ?= +test=workload

# $(1) plusargs of the run. The core period comes from the constraints.
r13_netlist_run = period=$$($(call r13_core_period,$(R13_SDC))) || exit 1; \
                  BUILD_DIR=$(R13_NETLIST_DIR) THREADS=$(THREADS) \
                  tests/r13/netlist_bench.sh run "$(1) +core_period_ns=$$period"

.PHONY: check-core-period-r13
check-core-period-r13: $(R13_NETLIST_DIR)/obj/bench
	$(call r13_netlist_run,$(R13_NETLIST_RUN) $(R13_STRAPS)) | tee $(R13_CHECKS)/core_period.txt
	@grep -q 'CORE PERIOD PASS' $(R13_CHECKS)/core_period.txt \
	  || { echo "check-core-period-r13: FAIL, the monitor did not judge the period"; exit 1; }

# ============================================================================
# Faults
# ============================================================================
# Each fault must fail on the text given.
#   no_interlock, credit_reload
#                   1.2.1's faults on an RTL copy of 1.3, in both
#                   simulators, with the 1.3 straps.
#   pll_ratio       a copy of the PLL model that divides by N - 1, so the
#                   core runs 2% slow at 0.816 ns. The bench's own period
#                   check must fire in both simulators, without the monitor.
#   core_period_straps
#                   the netlist run with 1.0's straps (N = 45), so the core
#                   runs at 0.889 ns against the 0.800 ns of the SDC.
#   core_period_edges
#                   straps without the enable, so the PLL never locks and
#                   the monitor sees no edge. Verilator stops at the bench's
#                   $error before the final block, so only four states run.
#   core_period_sdc a copy of the SDC without its core period.
#   ref_reset_clear an RTL copy whose core reset clear leaves out rst_ref_n,
#                   as releases 1.0 to 1.2.1 have it. The two rst_ref_n
#                   tests must fail in both simulators.
R13_FAULTS       := $(R13_CHECKS)/faults
R13_FAULT_DIRS   := $(R13_FAULTS)/no_interlock $(R13_FAULTS)/credit_reload $(R13_FAULTS)/pll_ratio \
                    $(R13_FAULTS)/ref_reset_clear
R13_PLL_FAULTY   := $(R13_FAULTS)/pll_ratio/ed_pll_model.sv
R13_FAULT_MODELS := $(filter-out models/ed_pll_model.sv,$(wildcard models/*.sv))

# $(1) folder of an RTL copy, $(2) behavioural models
r13_fault_rtl = $$( { ls $(1)/rtl/ed_pkg.sv; ls $(1)/rtl/*.sv | grep -v -e '/ed_pkg.sv$$' -e '/ed_pll.sv$$'; ls $(2); } | tr '\n' ' ')

# $(1) folder of the fault, $(2) RTL files, $(3) verilator or fourstate, $(4) run
r13_fault_run = ( DESIGN_FILE=$(R13_JSON) BUILD_DIR=$(1)/bench THREADS=$(THREADS) RTL_FILES="$(2)" \
                  tests/run_bench.sh $(3) "$(4)"; status=$$?; cat $(1)/bench/$(3)/run.*.log; exit $$status )

R13_INTERLOCK_RUN := +test=interlock_wait +max_errors=50 $(R13_STRAPS)
R13_CREDIT_RUN    := +test=smallest $(R13_STRAPS)
R13_RATIO_RUN     := +test=smallest $(R13_STRAPS)
R13_REF_RUN       := +test=reset_ref_ports $(R13_STRAPS)
R13_REF_TEST_RUN  := +test=reset_ref_test_mode $(R13_STRAPS)

.PHONY: fault-bench-r13
fault-bench-r13: FAULTS := $(R13_FAULTS)
fault-bench-r13: r13-src $(R13_NETLIST_DIR)/obj/bench
	rm -rf $(R13_FAULT_DIRS) $(R13_FAULTS)/core_period_edges && mkdir -p $(R13_FAULT_DIRS)

	cp -r $(R13_SRC)/rtl $(R13_FAULTS)/no_interlock/rtl
	sed -i 's/(first & (~any_free | inflight))/(first \& ~any_free)/' $(R13_FAULTS)/no_interlock/rtl/ed_sched.sv
	@if grep -q 'any_free | inflight' $(R13_FAULTS)/no_interlock/rtl/ed_sched.sv \
	    || ! grep -q 'assign hold *= (first & ~any_free) |' $(R13_FAULTS)/no_interlock/rtl/ed_sched.sv; then \
	  echo "fault-bench-r13: the interlock term was not found in ed_sched.sv"; exit 1; fi
	$(call expect_failure,no_interlock_verilator,ERROR .*interleave on m_axis with tag,\
	  $(call r13_fault_run,$(R13_FAULTS)/no_interlock,$(call r13_fault_rtl,$(R13_FAULTS)/no_interlock,models/*.sv),verilator,$(R13_INTERLOCK_RUN)))
	$(call expect_failure,no_interlock_fourstate,ERROR .*interleave on m_axis with tag,\
	  $(call r13_fault_run,$(R13_FAULTS)/no_interlock,$(call r13_fault_rtl,$(R13_FAULTS)/no_interlock,models/*.sv),fourstate,$(R13_INTERLOCK_RUN)))

	cp -r $(R13_SRC)/rtl $(R13_FAULTS)/ref_reset_clear/rtl
	sed -i 's/core_clear_n = rst_core_n & rst_ref_n & (pll_lock | test_mode)/core_clear_n = rst_core_n \& (pll_lock | test_mode)/' \
	  $(R13_FAULTS)/ref_reset_clear/rtl/ed_clk_rst.sv
	@grep -q 'core_clear_n = rst_core_n & (pll_lock | test_mode)' $(R13_FAULTS)/ref_reset_clear/rtl/ed_clk_rst.sv \
	  || { echo "fault-bench-r13: the core reset clear was not found in ed_clk_rst.sv"; exit 1; }
	$(call expect_failure,ref_reset_ports_verilator,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call r13_fault_run,$(R13_FAULTS)/ref_reset_clear/ports,$(call r13_fault_rtl,$(R13_FAULTS)/ref_reset_clear,models/*.sv),verilator,$(R13_REF_RUN)))
	$(call expect_failure,ref_reset_test_mode_verilator,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call r13_fault_run,$(R13_FAULTS)/ref_reset_clear/test_mode,$(call r13_fault_rtl,$(R13_FAULTS)/ref_reset_clear,models/*.sv),verilator,$(R13_REF_TEST_RUN)))
	$(call expect_failure,ref_reset_ports_fourstate,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call r13_fault_run,$(R13_FAULTS)/ref_reset_clear/ports,$(call r13_fault_rtl,$(R13_FAULTS)/ref_reset_clear,models/*.sv),fourstate,$(R13_REF_RUN)))
	$(call expect_failure,ref_reset_test_mode_fourstate,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call r13_fault_run,$(R13_FAULTS)/ref_reset_clear/test_mode,$(call r13_fault_rtl,$(R13_FAULTS)/ref_reset_clear,models/*.sv),fourstate,$(R13_REF_TEST_RUN)))

	python3 tests/credit/plant_credit_fault.py reload:1:8 $(R13_SRC)/rtl $(R13_FAULTS)/credit_reload/rtl
	$(call expect_failure,credit_reload_verilator,input_credits: partition 1.* slot 8: a segment sent without a credit,\
	  $(call r13_fault_run,$(R13_FAULTS)/credit_reload,$(call r13_fault_rtl,$(R13_FAULTS)/credit_reload,models/*.sv),verilator,$(R13_CREDIT_RUN)))
	$(call expect_failure,credit_reload_fourstate,input_credits: partition 1.* slot 8: a segment sent without a credit,\
	  $(call r13_fault_run,$(R13_FAULTS)/credit_reload,$(call r13_fault_rtl,$(R13_FAULTS)/credit_reload,models/*.sv),fourstate,$(R13_CREDIT_RUN)))

	sed 's|ref_period \* CFG\[9:6\] / (2.0 \* CFG\[5:0\])|ref_period * CFG[9:6] / (2.0 * (CFG[5:0] - 6'"'"'d1))|' \
	  models/ed_pll_model.sv > $(R13_PLL_FAULTY)
	@grep -q 'CFG\[5:0\] - 6' $(R13_PLL_FAULTY) || { echo "fault-bench-r13: the PLL model's ratio was not found"; exit 1; }
	$(call expect_failure,pll_ratio_verilator,ERROR .*core clock period 0.81.* expected 0.8000 ns from the straps,\
	  $(call r13_fault_run,$(R13_FAULTS)/pll_ratio,$(call r13_fault_rtl,$(R13_SRC),$(R13_FAULT_MODELS) $(R13_PLL_FAULTY)),verilator,$(R13_RATIO_RUN)))
	$(call expect_failure,pll_ratio_fourstate,ERROR .*core clock period 0.81.* expected 0.8000 ns from the straps,\
	  $(call r13_fault_run,$(R13_FAULTS)/pll_ratio,$(call r13_fault_rtl,$(R13_SRC),$(R13_FAULT_MODELS) $(R13_PLL_FAULTY)),fourstate,$(R13_RATIO_RUN)))

	$(call expect_failure,core_period_straps,CORE PERIOD FAIL: clk_core_out 0.8889 ns,\
	  ( $(call r13_netlist_run,$(R13_NETLIST_RUN) +pll_cfg=8AD) ))
	$(call r13_monitor_design,$(R13_FAULTS)/design.json)
	$(call expect_failure,core_period_edges,CORE PERIOD FAIL: 0 core edges seen,\
	  ( DESIGN_FILE=$(R13_FAULTS)/design.json BUILD_DIR=$(R13_FAULTS)/core_period_edges THREADS=$(THREADS) \
	    tests/run_bench.sh fourstate "+test=smallest +pll_cfg=0B2 +core_period_ns=0.8"; status=$$?; \
	    cat $(R13_FAULTS)/core_period_edges/fourstate/run.*.log; exit $$status ))
	sed '/^set core_period /d' $(R13_SDC) > $(R13_FAULTS)/no_core_period.sdc
	$(call expect_failure,core_period_sdc,CORE PERIOD FAIL: 0 set core_period lines,\
	  $(call r13_core_period,$(R13_FAULTS)/no_core_period.sdc))
