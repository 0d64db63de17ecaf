# ----------------------------------------------------------------------------
# checks.mk - the project's own checks of both levels
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/top.mk. Each check reads the final
# layout or sign-off's own outputs, and fails when one of them is missing.

CHECKS        := $(BUILD)/checks
TOP_SIGNOFF   ?= $(BUILD)/signoff/allium_ed

# ============================================================================
# Inputs
# ============================================================================
PART_FINAL_DEF  ?= $(PART)/final.def
TOP_FINAL_DEF   ?= $(TOP)/final.def
PART_FINAL_V    ?= $(PART_SIGNOFF)/layout/final.v
TOP_FINAL_V     ?= $(TOP_SIGNOFF)/layout/final.v
PART_SPEF_DIR   ?= $(PART_SIGNOFF)/parasitics
TOP_SPEF_DIR    ?= $(TOP_SIGNOFF)/parasitics
PART_REPORT     ?= $(PART_SIGNOFF)/report.json
TOP_REPORT      ?= $(TOP_SIGNOFF)/report.json

CHECK_LIBS_SS   = $(SLOW_LIBS) $(SRAM_LIBS) views/ed_pll_ss.lib
CHECK_LIBS_FF   = $(FAST_LIBS) $(SRAM_LIBS) views/ed_pll_ff.lib
PART_PAIRS      := u_part_nw,u_part_sw u_part_ne,u_part_se

# Flat sessions: FLAT_TOP_SPEF or FLAT_PART_SPEF set to "none", and
# FLAT_CLOCKS=ideal, give an estimate on placed netlists.
FLAT_ENV = FLAT_TOP_NETLIST="$(TOP_FINAL_V)" FLAT_PART_NETLIST="$(PART_FINAL_V)" \
           FLAT_TOP_SPEF="$(or $(FLAT_TOP_SPEF),$(TOP_SPEF_DIR)/$(1).spef)" \
           FLAT_PART_SPEF="$(or $(FLAT_PART_SPEF),$(PART_SPEF_DIR)/$(1).spef)" \
           FLAT_LIBS="$(CHECK_LIBS_$(1))"
FLAT_STA = sta -no_init -no_splash -exit -threads $(THREADS)

SCAN_ENV = SCAN_PART_NETLIST="$(PART_FINAL_V)" SCAN_TOP_NETLIST="$(TOP_FINAL_V)" \
           SCAN_LIBS="$(TYPICAL_LIBS)" SCAN_MACRO_LIBS="$(SRAM_LIBS) views/ed_pll_tt.lib" THREADS=$(THREADS)

.PHONY: project-checks check-utilization check-channel check-vt check-vt-part check-vt-top \
        check-clock-tree check-flat-timing check-ir-sum check-scan-part check-scan-top check-xprop

# ============================================================================
# Layout
# ============================================================================
check-utilization:
	@mkdir -p $(CHECKS)
	python3 scripts/check_utilization.py --def $(PART_FINAL_DEF) --final \
	  $(foreach lef,$(SC_LEFS) $(SRAM_LEFS),--lef $(lef)) | tee $(CHECKS)/utilization.txt

check-channel:
	@mkdir -p $(CHECKS)
	python3 scripts/check_channel.py --def $(TOP_FINAL_DEF) --lef $(PART_LEF) \
	  $(foreach pair,$(PART_PAIRS),--pair $(pair)) | tee $(CHECKS)/channel.txt

check-vt: check-vt-part check-vt-top

VT_MAX_COUNT_PART ?=
VT_MAX_COUNT_TOP  ?=

check-vt-part:
	@mkdir -p $(CHECKS)
	python3 scripts/check_vt.py $(PART_FINAL_DEF) $(if $(VT_MAX_COUNT_PART),--max-count $(VT_MAX_COUNT_PART)) \
	  | tee $(CHECKS)/vt_part.txt

check-vt-top:
	@mkdir -p $(CHECKS)
	python3 scripts/check_vt.py $(TOP_FINAL_DEF) $(if $(VT_MAX_COUNT_TOP),--max-count $(VT_MAX_COUNT_TOP)) \
	  | tee $(CHECKS)/vt_top.txt

# The die's standard cells, taps, fill and spares aside, and each level's
# spare share
DIE_CELLS_MAX ?= 130000

.PHONY: check-die-cells fault-die-cells
check-die-cells:
	@mkdir -p $(CHECKS)
	python3 scripts/check_die_cells.py --part $(PART_FINAL_DEF) --top $(TOP_FINAL_DEF) --max $(DIE_CELLS_MAX) \
	  | tee $(CHECKS)/die_cells.txt

# the same layouts against a bound that they exceed
fault-die-cells:
	@mkdir -p $(FAULTS)
	$(call expect_failure,die_cells_bound,DIE CELLS FAIL: the die holds,\
	  python3 scripts/check_die_cells.py --part $(PART_FINAL_DEF) --top $(TOP_FINAL_DEF) --max 100000)

check-ir-sum:
	@mkdir -p $(CHECKS)
	python3 scripts/check_ir_sum.py --part $(PART_REPORT) --top $(TOP_REPORT) | tee $(CHECKS)/ir_sum.txt

# ============================================================================
# Flat timing and clocks
# ============================================================================
check-clock-tree:
	@mkdir -p $(CHECKS)
	$(call FLAT_ENV,SS) FLAT_SDC=$(TOP_SDC) \
	  $(FLAT_STA) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1 \
	  || { grep -v '^Warning' $(CHECKS)/clock_tree.log | tail -20; exit 1; }
	grep -v '^Warning' $(CHECKS)/clock_tree.log

# the top's constraints of each mode
TOP_SDC_func  = $(TOP_SDC)
TOP_SDC_shift = $(TOP_SHIFT_SDC)

# Setup at the slow corner and hold at the slow and the fast one, in both
# modes. Every run is made before the target fails.
FLAT_RUNS ?= func:SS:setup func:SS:hold func:FF:hold shift:SS:setup shift:SS:hold shift:FF:hold
FLAT_FLOOR_setup ?= 0
FLAT_FLOOR_hold  ?= 0

# $(1) mode, $(2) corner, $(3) setup or hold
flat_run = $(call FLAT_ENV,$(2)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_FLOOR=$(FLAT_FLOOR_$(3)) \
             FLAT_SDC=$(TOP_SDC_$(1)) $(FLAT_STA) scripts/check_flat_timing.tcl \
             > $(CHECKS)/flat_$(1)_$(2)_$(3).log 2>&1 \
           || failed=$$((failed + 1)); \
           grep -E '^(Error|FLAT|note)' $(CHECKS)/flat_$(1)_$(2)_$(3).log || tail -5 $(CHECKS)/flat_$(1)_$(2)_$(3).log;

check-flat-timing:
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	[ $$failed -eq 0 ]

# ============================================================================
# Scan shift
# ============================================================================
check-scan-part:
	$(SCAN_ENV) BUILD_DIR=$(CHECKS)/scan_part scripts/scan_shift_sim.sh part

check-scan-top:
	$(SCAN_ENV) BUILD_DIR=$(CHECKS)/scan_top scripts/scan_shift_sim.sh top

# ============================================================================
# Four-state run
# ============================================================================
check-xprop:
	BUILD_DIR=$(CHECKS)/xprop bash tests/check_xprop.sh

# ============================================================================
# All checks
# ============================================================================
# Every check whose inputs exist is run. One whose inputs are missing counts
# as failed.
inputs_utilization = $(PART_FINAL_DEF)
inputs_channel     = $(TOP_FINAL_DEF) $(PART_LEF)
inputs_vt-part     = $(PART_FINAL_DEF)
inputs_vt-top      = $(TOP_FINAL_DEF)
inputs_ir-sum      = $(PART_REPORT) $(TOP_REPORT)
inputs_clock-tree  = $(TOP_FINAL_V) $(PART_FINAL_V) $(TOP_SPEF_DIR)/SS.spef $(PART_SPEF_DIR)/SS.spef
inputs_flat-timing = $(inputs_clock-tree) $(foreach corner,$(sort $(foreach run,$(FLAT_RUNS),$(word 2,$(subst :, ,$(run))))),\
                       $(TOP_SPEF_DIR)/$(corner).spef $(PART_SPEF_DIR)/$(corner).spef)
inputs_scan-part   = $(PART_FINAL_V)
inputs_scan-top    = $(PART_FINAL_V) $(TOP_FINAL_V)
inputs_xprop       =
inputs_die-cells   = $(PART_FINAL_DEF) $(TOP_FINAL_DEF)

PROJECT_CHECKS ?= utilization channel vt-part vt-top ir-sum clock-tree flat-timing scan-part scan-top xprop

project-checks:
	@passed=0; failed=0; \
	$(foreach check,$(PROJECT_CHECKS),\
	  missing=$$(for file in $(inputs_$(check)); do [ -f $$file ] || echo $$file; done); \
	  if [ -n "$$missing" ]; then \
	    echo "check-$(check): FAIL, not run: missing" $$missing; failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory check-$(check); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "check-$(check): FAIL"; failed=$$((failed + 1)); \
	  fi;) \
	echo "project-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults
# ============================================================================
# Each check must fail on a planted fault, in a copy of a placed database
# or netlist (tests/faults/plant_fault.py) or of a constraint.
FAULTS          := $(CHECKS)/faults
FAULT_PART_DEF  ?= $(PART)/5_place.def
FAULT_TOP_DEF   ?= $(TOP)/5_place.def
FAULT_PART_V    ?= $(PART)/5_place.v
FAULT_TOP_V     ?= $(TOP)/5_place.v
PLANT           := python3 tests/faults/plant_fault.py

# $(1) fault name, $(2) text that the failure must show, $(3) the check
define expect_failure
	@if $(3) > $(FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed on the fault"; exit 1; fi
	@grep -m1 -e '$(2)' $(FAULTS)/$(1).log > /dev/null \
	  || { tail -5 $(FAULTS)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): caught, '$(2)'"
endef

.PHONY: check-faults fault-utilization fault-channel fault-vt fault-ir-sum fault-clock-tree \
        fault-flat-timing fault-scan

check-faults: fault-utilization fault-channel fault-vt fault-ir-sum fault-clock-tree fault-flat-timing fault-scan \
              check-handoff-timing-fault check-handoff-gds-fault docs-faults fault-eco-design-json \
              fault-mirror-cases

# a partition without its macros
fault-utilization:
	@mkdir -p $(FAULTS)
	$(PLANT) no_macros $(FAULT_PART_DEF) $(FAULTS)/no_macros.def
	$(call expect_failure,no_macros,UTILIZATION FAIL: .* is outside,\
	  python3 scripts/check_utilization.py --def $(FAULTS)/no_macros.def --final \
	  $(foreach lef,$(SC_LEFS) $(SRAM_LEFS),--lef $(lef)))

# u_part_nw moved 5 um away from u_part_sw
fault-channel:
	@mkdir -p $(FAULTS)
	$(PLANT) wide_channel $(FAULT_TOP_DEF) $(FAULTS)/wide_channel.def
	$(call expect_failure,wide_channel,u_part_nw.u_part_sw: channel .* over,\
	  python3 scripts/check_channel.py --def $(FAULTS)/wide_channel.def --lef $(PART_LEF) \
	  $(foreach pair,$(PART_PAIRS),--pair $(pair)))

# every RVT cell turned SLVT
fault-vt:
	@mkdir -p $(FAULTS)
	$(PLANT) all_slvt $(FAULT_PART_DEF) $(FAULTS)/all_slvt.def
	$(call expect_failure,all_slvt,VT FAIL: SLVT .* is over,python3 scripts/check_vt.py $(FAULTS)/all_slvt.def)

# a VDD drop over the sum, and a report without VSS; the clean pair passes
fault-ir-sum:
	@mkdir -p $(FAULTS)
	$(PLANT) report VDD=0.8,VSS=0.7 $(FAULTS)/ir_part.json
	$(PLANT) report VDD=1.9,VSS=1.8,VDD_PLL=1.2,VSS_PLL=1.1 $(FAULTS)/ir_top.json
	python3 scripts/check_ir_sum.py --part $(FAULTS)/ir_part.json --top $(FAULTS)/ir_top.json > $(FAULTS)/ir_clean.log
	$(PLANT) ir_over $(FAULTS)/ir_part.json $(FAULTS)/ir_over.json
	$(call expect_failure,ir_over,IR SUM FAIL: VDD over,\
	  python3 scripts/check_ir_sum.py --part $(FAULTS)/ir_over.json --top $(FAULTS)/ir_top.json)
	$(PLANT) ir_missing $(FAULTS)/ir_top.json $(FAULTS)/ir_missing.json
	$(call expect_failure,ir_missing,IR SUM FAIL: no drop of VSS,\
	  python3 scripts/check_ir_sum.py --part $(FAULTS)/ir_part.json --top $(FAULTS)/ir_missing.json)

# the placed top, which has no clock tree yet
fault-clock-tree:
	@mkdir -p $(FAULTS)
	$(call expect_failure,no_tree,CLOCK TREE FAIL,\
	  $(call FLAT_ENV,SS) FLAT_TOP_NETLIST=$(FAULT_TOP_V) FLAT_PART_NETLIST=$(FAULT_PART_V) \
	  FLAT_TOP_SPEF=none FLAT_PART_SPEF=none FLAT_SDC=$(TOP_SDC) $(FLAT_STA) scripts/check_clock_tree.tcl)

# the core period cut to 300 ps in a copy of the functional SDC
fault-flat-timing:
	@mkdir -p $(FAULTS)
	sed 's/^set core_period .*/set core_period 300/' $(TOP_SDC) > $(FAULTS)/short_period.sdc
	$(call expect_failure,short_period,FLAT TIMING FAIL: func SS setup,\
	  $(call FLAT_ENV,SS) FLAT_TOP_NETLIST=$(FAULT_TOP_V) FLAT_PART_NETLIST=$(FAULT_PART_V) \
	  FLAT_TOP_SPEF=none FLAT_PART_SPEF=none FLAT_CLOCKS=ideal FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECK=setup \
	  FLAT_SDC=$(FAULTS)/short_period.sdc $(FLAT_STA) scripts/check_flat_timing.tcl)

# the first scan flop's SE tied low, so it takes D while the chain shifts
fault-scan:
	@mkdir -p $(FAULTS)
	$(PLANT) scan_enable $(FAULT_PART_V) $(FAULTS)/scan_enable.v
	$(call expect_failure,scan_enable,^mismatch: chain,\
	  $(SCAN_ENV) SCAN_PART_NETLIST=$(FAULTS)/scan_enable.v BUILD_DIR=$(FAULTS)/scan_enable scripts/scan_shift_sim.sh part)
