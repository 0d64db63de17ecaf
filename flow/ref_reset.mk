# ----------------------------------------------------------------------------
# ref_reset.mk - rst_ref_n core clear ECO of releases 1.0 and 1.2
# ----------------------------------------------------------------------------
# The same targets serve both releases. In the root make they mend the final
# 1.0 top with one new gate. In the release 1.2 make (make r12-TARGET, with
# BUILD at r12/) they mend the final 1.2 top on a spare, metal-only. The
# mirror ECO of 1.1.1 and the interlock ECO of 1.2.1 then start from the
# mended tops.

RESET            := $(BUILD)/allium_ed_reset
RESET_SRC        := $(RESET)/src
RESET_JSON       := $(RESET_SRC)/design.json
RESET_PATCHES    := $(sort $(wildcard eco/ref_reset/*.patch))
RESET_FUNC_SDC   := constraints/ref_reset/allium_ed_func.sdc
RESET_SHIFT_SDC  := constraints/ref_reset/allium_ed_shift.sdc
RESET_SIGNOFF    ?= $(BUILD)/signoff/allium_ed_reset
RESET_CHECK_DIR  := $(BUILD)/checks_reset

# The checks never rebuild the layout that they read, so reset-checks
# empties RESET_ROUTED.
RESET_ROUTED     ?= $(RESET)/final.gds

ifeq ($(R12_MAKE),1)
RESET_TOML       := signoff/allium_ed_r12_reset.toml
RESET_STACK      := $(sort $(wildcard eco/mirror/*.patch)) $(RESET_PATCHES)
RESET_CASES      := eco/mirror/cases
RESET_TESTS      := eco/mirror/tests.txt,eco/ref_reset/tests.txt
RESET_RELEASE    := 1.2
else
RESET_TOML       := signoff/allium_ed_reset.toml
RESET_STACK      := $(RESET_PATCHES)
RESET_CASES      :=
RESET_TESTS      := eco/ref_reset/tests.txt
RESET_RELEASE    := 1.0
endif

# ============================================================================
# Patched sources
# ============================================================================
# $(1) folder, $(2) patches in order, $(3) case folders, $(4) run lists,
# $(5) sign-off configuration
define patched_sources
	rm -rf $(1) && mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	for cases in $(3); do cp -r $$cases/. $(1)/tests/cases/; done
	for patch in $(2); do \
	  patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design_runs.py design.json $(1) $(4) $(5) --sdc $(RESET_FUNC_SDC) > $(1)/design.json \
	  || { rm -f $(1)/design.json; exit 1; }
endef

.PHONY: reset-src
reset-src: $(RESET_SRC)/stamp

$(RESET)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* eco/mirror/cases/*/*) design.json \
    $(RESET_STACK) $(subst $(comma), ,$(RESET_TESTS)) $(RESET_TOML) $(RESET_FUNC_SDC) scripts/eco_design_runs.py FORCE
	$(call content_stamp,$^,$(RESET_SRC) $(RESET_STACK) $(RESET_CASES))

$(RESET_SRC)/stamp: $(RESET)/stamps/src
	$(call patched_sources,$(RESET_SRC),$(RESET_STACK),$(RESET_CASES),$(RESET_TESTS),$(RESET_TOML))
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The top's script and settings on the patched copy. Sign-off compares the
# ECO's netlist with this one.
RESET_RTL       = $(foreach file,$(TOP_RTL),$(RESET_SRC)/rtl/$(notdir $(file)))
RESET_SYNTH_ENV = $(subst SYNTH_OUT=$(TOP)/synth,SYNTH_OUT=$(RESET)/synth,$(subst SYNTH_INCLUDE=$(TOP_INCLUDE),SYNTH_INCLUDE=$(RESET_SRC)/rtl,$(subst SYNTH_RTL="$(TOP_RTL)",SYNTH_RTL="$(RESET_RTL)",$(subst SYNTH_SDC=$(TOP_SDC),SYNTH_SDC=$(RESET_FUNC_SDC),$(TOP_SYNTH_ENV)))))

.PHONY: reset-synth
reset-synth: $(RESET)/synth/synth.v

$(RESET)/stamps/synth: $(RESET_SRC)/stamp $(RESET_FUNC_SDC) $(PLL_LIB_SS) $(PART_LIB_SS) tools/synth.tcl FORCE
	$(call content_stamp,$(RESET_RTL) $(filter-out $(RESET_SRC)/stamp,$^),$(RESET_SYNTH_ENV) $(TOOL_VERSIONS))

$(RESET)/synth/synth.v: $(RESET)/stamps/synth
	@mkdir -p $(RESET)/synth $(RESET)/logs
	rm -rf $(RESET)/synth/stages $(RESET)/synth/hints
	$(RESET_SYNTH_ENV) $(call SYNTHESIZE,$(RESET)/synth) > $(RESET)/logs/synth.log 2>&1 \
	  || { tail -25 $(RESET)/logs/synth.log; exit 1; }
	@if $(call SYNTH_SDC_FAULTS,$(RESET)/logs/synth.log); then echo "constraints not applied"; exit 1; fi
	python3 scripts/top_cells.py $@ allium_ed 13000 | tee $(RESET)/synth/cells.txt

# ============================================================================
# Start of the ECO
# ============================================================================
# The ECO starts from the released top only: its GDS and the partition's
# against the release's hand-off hashes, and its DEF and netlist against the
# hashes taken with them.
ifeq ($(R12_MAKE),1)
RESET_START_HASHES := runs/025_handoff_1.2.sha256 eco/ref_reset/start_1.2.sha256
else
RESET_START_HASHES := runs/021_handoff_1.0.sha256 eco/ref_reset/start_1.0.sha256
endif

define reset_check_start
	@for pair in "$(word 1,$(RESET_START_HASHES)) allium_ed.gds $(TOP)/final.gds" \
	             "$(word 1,$(RESET_START_HASHES)) ed_part.gds $(PART)/final.gds" \
	             "$(word 2,$(RESET_START_HASHES)) final.def $(TOP)/final.def" \
	             "$(word 2,$(RESET_START_HASHES)) final.v $(TOP)/final.v"; do \
	  set -- $$pair; \
	  want=$$(awk -v name=$$2 '$$2 == name {print $$1}' $$1); \
	  have=$$(sha256sum $$3 | cut -d' ' -f1); \
	  if [ -z "$$want" ] || [ "$$want" != "$$have" ]; then \
	    echo "ECO start: $$3 is not the released $$2 ($$1)"; exit 1; fi; \
	done; echo "ECO start: the $(RESET_RELEASE) top and partition are the released ones"
endef

.PHONY: reset-check-start
reset-check-start:
	$(call reset_check_start)

# ============================================================================
# ECO of release 1.0
# ============================================================================
# One AND2 on the output of the clear gate, in a gap of the fill beside it.
# The script writes the routed database before fill, which the mirror ECO
# of 1.1.1 starts from, and the final one.
ifneq ($(R12_MAKE),1)
RESET_ENV = RESULTS=$(RESET) START_DB=$(TOP)/final.odb SDC=$(RESET_FUNC_SDC) \
            SLOW_LIB_FILES="$(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)" \
            FAST_LIB_FILES="$(FAST_LIBS) $(PLL_LIB_FF) $(PART_LIB_FF)"

.PHONY: reset-eco reset-gds
reset-eco: $(RESET)/final.def
reset-gds: $(RESET)/final.gds

$(RESET)/stamps/eco: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(PART)/final.gds \
    $(RESET_START_HASHES) flow/eco/ref_reset.tcl flow/top/settings.tcl flow/common/open_corners.tcl \
    flow/top/clock_report.tcl $(RESET_FUNC_SDC) $(PART_LIB_SS) $(PART_LIB_FF) FORCE
	$(call content_stamp,$^,$(RESET_ENV) $(TOOL_VERSIONS))

$(RESET)/final.def: $(RESET)/stamps/eco
	$(call reset_check_start)
	@mkdir -p $(RESET)/logs $(RESET)/reports
	$(RESET_ENV) $(call LAYOUT,flow/eco/ref_reset.tcl,$(RESET)/logs/eco.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/eco.log; exit 1; }
	@if $(call LAYOUT_SDC_FAULTS,$(RESET)/logs/eco.log); then echo "constraints that match nothing"; exit 1; fi
	cat $(RESET)/reports/eco_summary.txt
	python3 scripts/eco_net_breakdown.py $(TOP)/final.def $@ | tee $(RESET)/reports/eco_nets.txt

$(RESET)/eco_route.odb $(RESET)/eco_route.def $(RESET)/final.odb $(RESET)/final.v: $(RESET)/final.def
endif

# ============================================================================
# Hand patch of release 1.2
# ============================================================================
# The patch on the 1.2 netlist, before the spare is assigned, is proved
# equivalent to the synthesis of the patched RTL, as the interlock's is.
ifeq ($(R12_MAKE),1)
RESET_PATCH_FILE := eco/ref_reset/patch_1.2.txt
RESET_PATCH      := $(RESET)/patch

export RESET_EQ_JOB = $(call EQUIV_NETLIST_JOB,allium_ed,$(R121_EQ_LIBS),$(R121_EQ_CLOCKS),scan_en,1800)

.PHONY: reset-equiv-patch fault-reset-equiv-patch
reset-equiv-patch: $(RESET)/synth/synth.v
	$(call r121_equiv_patch,$(RESET_PATCH),$(RESET_PATCH_FILE),$(TOP)/final.v,$(RESET)/synth/synth.v)
	printenv RESET_EQ_JOB > $(RESET_PATCH)/job.yaml
	$(call EQUIV_CHECK,$(RESET_PATCH)) > $(abspath $(RESET_PATCH))/check.log 2>&1 || { tail -5 $(RESET_PATCH)/check.log; exit 1; }
	@tail -1 $(RESET_PATCH)/check.log

# The patch with the buffer left on the old clear must not be equivalent.
fault-reset-equiv-patch: $(RESET)/synth/synth.v
	@mkdir -p $(FAULTS)
	grep -v '^move rebuffer4987/A ' $(RESET_PATCH_FILE) > $(FAULTS)/reset_unmoved_patch.txt
	$(call r121_equiv_patch,$(FAULTS)/reset_unmoved_patch,$(FAULTS)/reset_unmoved_patch.txt,$(TOP)/final.v,$(RESET)/synth/synth.v)
	printenv RESET_EQ_JOB > $(FAULTS)/reset_unmoved_patch/job.yaml
	$(call expect_failure,reset_unmoved_patch,NOT-EQUIVALENT,( $(call EQUIV_CHECK,$(FAULTS)/reset_unmoved_patch) ))

# ============================================================================
# ECO of release 1.2
# ============================================================================
# The interlock's steps: the spare is assigned from the 1.2 DEF and joined,
# the changed nets are routed in a scratch session and spliced into the
# patched DEF, and the database is read back with the 1.2 pin order. No
# cell is added, moved or resized.
RESET_LAYOUT_ENV = RESULTS=$(RESET) MACRO_LEFS="$(PLL_LEF) $(PART_LEF)"

.PHONY: reset-eco reset-gds
reset-eco: $(RESET)/final.def
reset-gds: $(RESET)/final.gds

$(RESET)/stamps/eco: $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(PART)/final.gds $(RESET_START_HASHES) \
    $(RESET_PATCH_FILE) scripts/interlock_patch.py scripts/interlock_splice.py scripts/eco_net_breakdown.py \
    flow/r121/connect.tcl flow/r121/route.tcl flow/r121/finish.tcl flow/r121/pin_order.tcl scripts/def_pin_order.py \
    $(TOP)/final.odb $(PLL_LEF) $(PART_LEF) FORCE
	$(call content_stamp,$^,$(RESET_LAYOUT_ENV) $(TOOL_VERSIONS))

$(RESET)/final.def: $(RESET)/stamps/eco
	$(call reset_check_start)
	@mkdir -p $(RESET)/logs $(RESET)/reports
	python3 scripts/interlock_patch.py assign $(TOP)/final.v $(RESET_PATCH_FILE) $(TOP)/final.def \
	  $(RESET)/reports/assignment.txt
	python3 scripts/interlock_patch.py edits $(TOP)/final.v $(RESET_PATCH_FILE) $(RESET)/reports/assignment.txt \
	  $(RESET)/edits.tcl
	START_DEF=$(TOP)/final.def ECO_EDITS=$(RESET)/edits.tcl $(RESET_LAYOUT_ENV) \
	  $(call LAYOUT,flow/r121/connect.tcl,$(RESET)/logs/connect.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/connect.log; exit 1; }
	ECO_EDITS=$(RESET)/edits.tcl $(RESET_LAYOUT_ENV) \
	  $(call LAYOUT,flow/r121/route.tcl,$(RESET)/logs/route.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/route.log; exit 1; }
	python3 scripts/interlock_splice.py $(RESET)/patched.def $(RESET)/scratch.def $(RESET)/branched.txt $(RESET)/spliced.def
	mv $(RESET)/spliced.def $@
	START_DB=$(TOP)/final.odb PIN_ORDER=$(RESET)/pin_order.txt \
	  $(call LAYOUT,flow/r121/pin_order.tcl,$(RESET)/logs/pin_order.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/pin_order.log; rm -f $@; exit 1; }
	python3 scripts/def_pin_order.py $@ $(RESET)/pin_order.txt $(RESET)/ordered.def || { rm -f $@; exit 1; }
	CHECK_DEF=$(RESET)/ordered.def $(RESET_LAYOUT_ENV) $(call LAYOUT,flow/r121/finish.tcl,$(RESET)/logs/finish.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/finish.log; rm -f $@; exit 1; }
	@mkdir -p $(RESET)/start
	CHECK_DEF=$(TOP)/final.def CHECK_ONLY=1 $(RESET_LAYOUT_ENV) RESULTS=$(RESET)/start \
	  $(call LAYOUT,flow/r121/finish.tcl,$(RESET)/logs/start_check.log) > /dev/null \
	  || { tail -25 $(RESET)/logs/start_check.log; rm -f $@; exit 1; }
	@grep -h '^routing violations' $(RESET)/logs/start_check.log $(RESET)/logs/finish.log
	@python3 scripts/drc_compare.py $(RESET)/start/reports/drc.rpt $(RESET)/reports/drc.rpt \
	  || { echo "the ECO's wiring is not clean"; rm -f $@; exit 1; }
	@grep -q 'antenna violations 0$$' $(RESET)/logs/finish.log || { echo "antenna violations"; rm -f $@; exit 1; }
	python3 scripts/eco_net_breakdown.py $(TOP)/final.def $@ | tee $(RESET)/reports/eco_nets.txt

$(RESET)/final.odb $(RESET)/final.v: $(RESET)/final.def

# Masks: those that the frozen table keeps must come out the same.
.PHONY: check-reset-masks
check-reset-masks: $(RESET_ROUTED)
	@mkdir -p $(RESET)/reports
	klayout -b -zz -r scripts/gds_layer_diff.py -rd a=$(TOP)/final.gds -rd b=$(RESET)/final.gds -rd top=allium_ed \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(RESET)/reports/masks.txt -rd kept="$(R121_KEPT_MASKS)" \
	  > $(RESET)/reports/masks.txt.log 2>&1 || { cat $(RESET)/reports/masks.txt.log; exit 1; }
	cat $(RESET)/reports/masks.txt
endif

# ============================================================================
# GDS
# ============================================================================
$(RESET)/final.gds: $(RESET)/final.def flow/top/merge_gds.py $(PART_GDS)
	klayout -b -zz -r flow/top/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(PLL_LEF) $(PART_LEF))" \
	  -rd def=$(RESET)/final.def -rd top=allium_ed \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="ed_part=$(abspath $(PART_GDS))" \
	  -rd empty='ed_pll|fake.*' \
	  -rd out=$@ > $(RESET)/logs/gds.log 2>&1 \
	  || { tail -25 $(RESET)/logs/gds.log; rm -f $@; exit 1; }

# ============================================================================
# Sign-off
# ============================================================================
.PHONY: signoff-reset signoff-reset-function
signoff-reset: $(RESET)/final.gds $(RESET)/synth/synth.v check-route-reset check-bump-sources-reset
	signoff run $(RESET_TOML) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(RESET_SIGNOFF) $(SIGNOFF_FLAGS)

# The function checks alone, on the patched sources
signoff-reset-function: reset-src
	signoff run $(RESET_TOML) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/allium_ed_reset.function

# The bumps of the power-grid stage against the configuration's sources
.PHONY: check-bump-sources-reset
check-bump-sources-reset: $(TOP)/3_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --check $(TOP)/bumps.txt $(RESET_TOML)

# ============================================================================
# Project checks
# ============================================================================
# The rules of flow/checks.mk run again in a make of their own, with the
# top's inputs taken from the ECO's layout and sign-off and the mended
# constraints. The partition is that of the release, so its own checks are
# not run again. The four-state run and the bench runs read the patched RTL.
RESET_HALO     := $(RESET_CHECK_DIR)/final_check_halo.txt
RESET_XPROP_RUN ?= +test=reset_ref_ports
RESET_EXTRA_RUNS = $(shell awk '$$1 == "extra" {print "+test=" $$2}' $(subst $(comma), ,$(RESET_TESTS)))

.PHONY: check-route-reset check-xprop-reset check-bench-reset
check-route-reset: $(RESET_ROUTED) scripts/check_halo.py
	@mkdir -p $(RESET_CHECK_DIR)
	$(call routed_halo,$(RESET)/final.def,$(RESET_HALO))

check-xprop-reset: reset-src
	DESIGN_FILE=$(RESET_JSON) XPROP_RUN=$(RESET_XPROP_RUN) BUILD_DIR=$(RESET_CHECK_DIR)/xprop bash tests/check_xprop.sh

check-bench-reset: reset-src
	DESIGN_FILE=$(RESET_JSON) BUILD_DIR=$(RESET_CHECK_DIR)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all $$(python3 -c "import json; print(' '.join(json.load(open('$(RESET_JSON)'))['bench']['plusargs']))") \
	  $(RESET_EXTRA_RUNS)

RESET_CHECK_VARS = CHECKS=$(RESET_CHECK_DIR) TOP_SIGNOFF=$(RESET_SIGNOFF) \
                   TOP_FINAL_DEF=$(RESET)/final.def TOP_FINAL_V=$(RESET_SIGNOFF)/layout/final.v \
                   TOP_SPEF_DIR=$(RESET_SIGNOFF)/parasitics TOP_REPORT=$(RESET_SIGNOFF)/report.json \
                   TOP_SDC=$(RESET_FUNC_SDC) TOP_SHIFT_SDC=$(RESET_SHIFT_SDC) RESET_ROUTED=

ifeq ($(R12_MAKE),1)
RESET_CHECK_LIST := route-reset reset-masks channel vt-part vt-top die-cells ir-sum clock-tree flat-timing scan-top \
                    xprop-reset bench-reset
else
RESET_CHECK_LIST := route-reset utilization channel vt-part vt-top ir-sum clock-tree flat-timing scan-top \
                    xprop-reset bench-reset
endif
inputs_route-reset = $(RESET)/final.def $(PART_LEF)
inputs_reset-masks = $(TOP)/final.gds $(RESET)/final.gds
inputs_xprop-reset =
inputs_bench-reset =

.PHONY: reset-checks
reset-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(RESET_CHECK_LIST)" $(RESET_CHECK_VARS) \
	  | sed -u 's/^project-checks:/reset-checks:/'

# ============================================================================
# Faults
# ============================================================================
# The two rst_ref_n runs on a copy of each mended release with the old clear
# planted, in both simulators, and in the release 1.2 make the hand patch
# with its buffer left on the old clear.
ifeq ($(R12_MAKE),1)
RESET_FAULT_COPIES  = 1.2:$(RESET_SRC) 1.2.1:$(R121_SRC)
RESET_FAULT_SOURCES := reset-src r121-src
RESET_FAULT_EXTRA  := fault-reset-equiv-patch
else
RESET_FAULT_COPIES  = 1.0:$(RESET_SRC) 1.1.1:$(MIRROR_ECO_SRC)
RESET_FAULT_SOURCES := reset-src mirror-eco-src
RESET_FAULT_EXTRA  :=
endif

.PHONY: reset-faults
reset-faults: $(RESET_FAULT_SOURCES) $(RESET_FAULT_EXTRA)
	@$(foreach copy,$(RESET_FAULT_COPIES),\
	  echo "release $(word 1,$(subst :, ,$(copy)))"; \
	  $(MAKE) --no-print-directory fault-bench-ref-reset REF_RESET_SRC=$(word 2,$(subst :, ,$(copy))) \
	    REF_RESET_FAULTS=$(RESET_CHECK_DIR)/faults_$(word 1,$(subst :, ,$(copy))) || exit 1;)
