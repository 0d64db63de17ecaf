# ----------------------------------------------------------------------------
# r13.mk - release 1.3, the 1.25 GHz speed grade on 1.2's outline
# ----------------------------------------------------------------------------
# Release 1.3 has 1.2.1's function: the 1.0 sources with the mirror and
# interlock patches, applied to a copy in the build folder's r13/, with the
# interlock synthesized. Its own patches in eco/r13/ follow: the bench patch
# that takes the PLL straps from a plusarg, and RTL patches that a timing
# report gives the reason for. Both levels run the targets of the root make
# in a make of their own, with BUILD at r13/, the 1.3 constraints, stage
# scripts and settings, and the 1.3 sign-off configurations. A stage that
# 1.3 leaves alone runs 1.2's script, and one that 1.2 left alone 1.0's.

R13_BUILD   ?= $(BUILD)/r13
R13_SRC     := $(R13_BUILD)/src
R13_JSON    := $(R13_SRC)/design.json
R13_PART_JSON := $(R13_SRC)/ed_part.json
R13_PATCHES := $(sort $(wildcard eco/r13/*.patch))
R13_TESTS   := eco/mirror/tests.txt,eco/interlock/tests.txt,eco/r13/tests.txt

# PLL straps of 1.3: enable, M = 2, N = 50, so the core runs at 20 ns x 2/50
# = 0.800 ns from the 50 MHz reference. Every run of 1.3's design files
# passes them; the bench's default stays 1.0's 12'h8AD.
R13_STRAPS  := +pll_cfg=8B2
R13_PERIOD  := 0.800

# ============================================================================
# Patched sources
# ============================================================================
# The copy holds the RTL, the testbench, the credit testbench, the model and
# the cases of 1.0, the mirror and the interlock, with every patch applied in
# that order, and the design files of both levels pointed at it.
.PHONY: r13-src
r13-src: $(R13_SRC)/stamp

$(R13_BUILD)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* eco/mirror/cases/*/* eco/interlock/cases/*/*) \
    tests/credit/ed_credit_tb.sv design.json designs/ed_part.json $(MIRROR_PATCHES) $(R121_PATCHES) $(R13_PATCHES) \
    eco/mirror/tests.txt eco/interlock/tests.txt eco/r13/tests.txt signoff/allium_ed_r13.toml signoff/ed_part_r13.toml \
    constraints/r13/allium_ed_func.sdc constraints/r13/allium_ed_shift.sdc constraints/r13/ed_part_func.sdc \
    scripts/eco_design_runs.py FORCE
	$(call content_stamp,$^,$(R13_SRC) $(R13_STRAPS) $(R13_PERIOD))

$(R13_SRC)/stamp: $(R13_BUILD)/stamps/src
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)/tests/credit
	cp -r rtl tb model $(R13_SRC)/
	cp -r tests/cases $(R13_SRC)/tests/
	cp tests/credit/ed_credit_tb.sv $(R13_SRC)/tests/credit/
	cp -r eco/mirror/cases/. $(R13_SRC)/tests/cases/
	if [ -d eco/interlock/cases ]; then cp -r eco/interlock/cases/. $(R13_SRC)/tests/cases/; fi
	for patch in $(MIRROR_PATCHES) $(R121_PATCHES) $(R13_PATCHES); do \
	  patch -s -p1 -d $(R13_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design_runs.py design.json $(R13_SRC) $(R13_TESTS) signoff/allium_ed_r13.toml \
	  --plusarg $(R13_STRAPS) --sdc constraints/r13/allium_ed_func.sdc > $(R13_JSON) || { rm -f $(R13_JSON); exit 1; }
	python3 scripts/eco_design_runs.py designs/ed_part.json $(R13_SRC) - signoff/ed_part_r13.toml \
	  --plusarg $(R13_STRAPS) --clock clk=$(R13_PERIOD) --sdc constraints/r13/ed_part_func.sdc \
	  > $(R13_PART_JSON) || { rm -f $(R13_PART_JSON); exit 1; }
	touch $@

# ============================================================================
# The release 1.3 make
# ============================================================================
# make r13-TARGET runs TARGET of the 1.3 build, for example r13-place-part,
# r13-signoff-part or r13-signoff-top. The stage scripts are looked up in
# flow/r13/, then flow/r12/, then 1.0's folders.
R13_PART_SETTINGS = flow/part/settings.tcl flow/r12/part/settings.tcl flow/r13/part/settings.tcl \
                    flow/r12/common/restitch.tcl flow/r12/common/spares.tcl flow/r12/common/hold_pad.tcl
R13_TOP_SETTINGS  = flow/top/settings.tcl flow/r12/top/settings.tcl flow/r13/top/settings.tcl \
                    flow/r12/common/restitch.tcl flow/r12/common/spares.tcl flow/r12/common/hold_pad.tcl

R13_VARS = R13_MAKE=1 R13_BUILD=$(R13_BUILD) BUILD=$(R13_BUILD) THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
           PART_FLOW="flow/r13/part flow/r12/part" PART_TOML=signoff/ed_part_r13.toml PART_CLOCK_GATING=1 \
           PART_SDC=constraints/r13/ed_part_func.sdc PART_JSON=$(R13_PART_JSON) PART_INCLUDE=$(R13_SRC)/rtl \
           PART_RTL="$(patsubst rtl/%,$(R13_SRC)/rtl/%,$(PART_RTL))" \
           PART_SETTINGS="$(R13_PART_SETTINGS)" PART_OUTLINE_SETTINGS=flow/r13/part/settings.tcl \
           PART_COMMON="flow/part/settings.tcl flow/r12/part/settings.tcl flow/r13/part/settings.tcl flow/common/open.tcl" \
           TOP_FLOW="flow/r13/top flow/r12/top" TOP_TOML=signoff/allium_ed_r13.toml \
           TOP_SDC=constraints/r13/allium_ed_func.sdc TOP_SHIFT_SDC=constraints/r13/allium_ed_shift.sdc \
           TOP_SETTINGS="$(R13_TOP_SETTINGS)" \
           TOP_COMMON="flow/top/settings.tcl flow/r12/top/settings.tcl flow/r13/top/settings.tcl flow/common/open.tcl" \
           TOP_INCLUDE=$(R13_SRC)/rtl TOP_ROUTED_PNG=doc/img/allium_ed_r13_routed.png \
           DOC_GEN=doc/generated/r13 BUMP_MAP_PNG=doc/img/bump_map_r12.png EXCERPTS_OUT=runs/excerpts_1.3.rst \
           DOC_TOP_RTL=$(R13_SRC)/rtl/allium_ed.sv \
           FLAT_RUNS="func:SS:setup func:SS:hold func:FF:hold func:TT:hold shift:SS:setup shift:SS:hold shift:FF:hold shift:TT:hold" \
           FLAT_FLOOR_setup=0 FLAT_FLOOR_hold=2 DIE_CELLS_MAX=135000 \
           PROJECT_CHECKS="utilization channel vt-part vt-top die-cells ir-sum clock-tree flat-timing scan-part scan-top xprop" \
           TOP_RTL="$(patsubst rtl/%,$(R13_SRC)/rtl/%,$(TOP_RTL))"

ifeq ($(R13_MAKE),)
r13-%: r13-src
	$(MAKE) --no-print-directory $(R13_VARS) $*
endif

# ============================================================================
# Estimate: failing setup endpoints by class at 0.800 ns
# ============================================================================
# Flat timing at SS with 1.3's constraints of a top and partition pair:
# the final 1.2 partition with the final 1.2.1 top, and each placed or
# routed 1.3 layout as it comes. ESTIMATE_TOP_V and ESTIMATE_PART_V name
# the netlists; SPEFs given as "none" leave a placed level without
# parasitics and the clocks ideal.
# In the release 1.3 make the pair is 1.3's own, as sign-off left it.
ESTIMATE        ?= $(BUILD)/estimate_r13
ifeq ($(R13_MAKE),)
ESTIMATE_NAME   ?= final_r121
ESTIMATE_TOP_V  ?= $(BUILD)/r12/signoff/allium_ed_r121/layout/final.v
ESTIMATE_PART_V ?= $(BUILD)/r12/signoff/ed_part/layout/final.v
ESTIMATE_TOP_SPEF  ?= $(BUILD)/r12/signoff/allium_ed_r121/parasitics/SS.spef
ESTIMATE_PART_SPEF ?= $(BUILD)/r12/signoff/ed_part/parasitics/SS.spef
else
ESTIMATE_NAME   ?= routed_r13
ESTIMATE_TOP_V  ?= $(BUILD)/signoff/allium_ed/layout/final.v
ESTIMATE_PART_V ?= $(BUILD)/signoff/ed_part/layout/final.v
ESTIMATE_TOP_SPEF  ?= $(BUILD)/signoff/allium_ed/parasitics/SS.spef
ESTIMATE_PART_SPEF ?= $(BUILD)/signoff/ed_part/parasitics/SS.spef
ESTIMATE_SLACK  ?= 40
endif
ESTIMATE_CLOCKS ?= propagated
ESTIMATE_SDC    ?= constraints/r13/allium_ed_func.sdc
ESTIMATE_SLACK  ?= 0

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(ESTIMATE)
	FLAT_TOP_NETLIST=$(ESTIMATE_TOP_V) FLAT_PART_NETLIST=$(ESTIMATE_PART_V) \
	  FLAT_TOP_SPEF=$(ESTIMATE_TOP_SPEF) FLAT_PART_SPEF=$(ESTIMATE_PART_SPEF) FLAT_CLOCKS=$(ESTIMATE_CLOCKS) \
	  FLAT_LIBS="$(CHECK_LIBS_SS)" FLAT_SDC=$(ESTIMATE_SDC) CLASS_SLACK_MAX=$(ESTIMATE_SLACK) CLASS_OUT=$(ESTIMATE)/$(ESTIMATE_NAME).tsv \
	  $(FLAT_STA) scripts/timing_classes.tcl > $(ESTIMATE)/$(ESTIMATE_NAME).log 2>&1 \
	  || { tail -20 $(ESTIMATE)/$(ESTIMATE_NAME).log; exit 1; }
	python3 scripts/timing_classes.py $(ESTIMATE)/$(ESTIMATE_NAME).tsv \
	  | tee $(ESTIMATE)/$(ESTIMATE_NAME).txt

# ============================================================================
# Project checks
# ============================================================================
# Run in the release 1.3 make (make r13-r13-checks): the layout checks of
# both levels, flat timing, scan and the bench runs of the patched copy.
# The bench checks are those of flow/r13_bench.mk.
R13_CHECK_LIST := utilization channel vt-part vt-top die-cells ir-sum clock-tree flat-timing scan-part scan-top \
                  xprop-r13 bench-r13 bench-credit-r13 core-period-r13
inputs_xprop-r13        =
inputs_bench-r13        =
inputs_bench-credit-r13 =
inputs_core-period-r13  = $(TOP_FINAL_V) $(PART_FINAL_V)

.PHONY: r13-checks
r13-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(R13_CHECK_LIST)" \
	  | sed -u 's/^project-checks:/r13-checks:/'

# The function checks alone, on the patched sources, for CI
.PHONY: signoff-r13-function
signoff-r13-function: r13-src
	signoff run $(TOP_TOML) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/allium_ed.function

# Each check that release 1.3 adds, on its planted fault
.PHONY: r13-faults
r13-faults: fault-bench-r13 fault-timing-classes check-top-floorplan-faults
	$(MAKE) --no-print-directory check-handoff-lef-fault RELEASE=1.3

# ============================================================================
# CI
# ============================================================================
# Both levels through placement with the floorplan and scan-chain checks of
# both levels and the halo check of the top, the placed partition's
# equivalence and sign-off's early runs. The scan shift simulations of the
# placed top take ten minutes, so they run with the project's checks only.
.PHONY: ci-r13-part ci-r13-top
ci-r13-part: place-part check-part equiv-part signoff-early-part
ci-r13-top: place-top check-top check-top-floorplan signoff-early-top check-bump-sources

# the table without its END line must be refused
.PHONY: fault-timing-classes
fault-timing-classes: timing-classes
	@mkdir -p $(FAULTS)
	sed '$$d' $(ESTIMATE)/$(ESTIMATE_NAME).tsv > $(FAULTS)/classes_cut.tsv
	$(call expect_failure,classes_cut,TIMING CLASSES FAIL: no END line,\
	  python3 scripts/timing_classes.py $(FAULTS)/classes_cut.tsv)
