# ----------------------------------------------------------------------------
# eco_checks.mk - the project's own checks of the mirror ECO
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/eco.mk. The rules of
# flow/checks.mk run again in a make of their own, with the top's inputs
# taken from the ECO's layout and sign-off. The partitions and the PLL are
# those of release 1.0.

MIRROR_SIGNOFF     ?= $(BUILD)/signoff/allium_ed_mirror
MIRROR_CHECKS      := $(BUILD)/checks_mirror
MIRROR_FINAL_DEF   ?= $(MIRROR)/final.def
MIRROR_HALO_REPORT := $(MIRROR_CHECKS)/final_check_halo.txt

# ============================================================================
# Routed halo
# ============================================================================
# A prerequisite of the ECO's sign-off. mirror-checks empties MIRROR_ROUTED_DB
# so that a check never rebuilds the layout that it reads.
MIRROR_ROUTED_DB   ?= $(MIRROR)/final.odb

.PHONY: check-route-mirror
check-route-mirror: $(MIRROR_ROUTED_DB) scripts/check_halo.py
	@mkdir -p $(MIRROR_CHECKS)
	$(call routed_halo,$(MIRROR_FINAL_DEF),$(MIRROR_HALO_REPORT))

# ============================================================================
# Four-state run of the patched RTL
# ============================================================================
# A mirrored sub-field cut by a core reset, then one with the mirror off
MIRROR_XPROP_RUN ?= +test=mirror_reset

.PHONY: check-xprop-mirror
check-xprop-mirror: mirror-eco-src
	DESIGN_FILE=$(MIRROR_ECO_JSON) XPROP_RUN=$(MIRROR_XPROP_RUN) BUILD_DIR=$(MIRROR_CHECKS)/xprop bash tests/check_xprop.sh

# ============================================================================
# Every bench run of release 1.1
# ============================================================================
# The runs of the copy's design file and those that the ECO's configuration
# keeps in its extra bench, in Verilator and in four states
MIRROR_EXTRA_RUNS = $(shell awk '$$1 == "extra" {print "+test=" $$2}' eco/mirror/tests.txt eco/ref_reset/tests.txt)

.PHONY: check-bench-mirror
check-bench-mirror: mirror-eco-src
	DESIGN_FILE=$(MIRROR_ECO_JSON) BUILD_DIR=$(MIRROR_CHECKS)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all $$(python3 -c "import json; print(' '.join(json.load(open('$(MIRROR_ECO_JSON)'))['bench']['plusargs']))") \
	  $(MIRROR_EXTRA_RUNS)

# ============================================================================
# Mirrored cases of the reference model
# ============================================================================
# The smallest run replays eco/mirror/cases through the design. The files
# must be exactly what the patched model writes now. mirror-cases writes
# them again after a change of the model.
MIRROR_CASES_DIR ?= eco/mirror/cases

.PHONY: mirror-cases check-mirror-cases fault-mirror-cases

mirror-cases: mirror-src
	python3 eco/mirror/make_cases.py $(MIRROR_SRC)/model eco/mirror/cases

check-mirror-cases: mirror-src
	rm -rf $(MIRROR_CHECKS)/cases && mkdir -p $(MIRROR_CHECKS)/cases
	python3 eco/mirror/make_cases.py $(MIRROR_SRC)/model $(MIRROR_CHECKS)/cases
	diff -r $(MIRROR_CASES_DIR) $(MIRROR_CHECKS)/cases
	for case in $(MIRROR_CASES_DIR)/*/; do \
	  python3 $(MIRROR_SRC)/model/ed_model.py check $$case || exit 1; \
	done
	@echo "check-mirror-cases: PASS, the cases are those of the patched model"

# every digit of the last egress beat of each case moved on by one
fault-mirror-cases: mirror-src
	@mkdir -p $(FAULTS)
	rm -rf $(FAULTS)/mirror_cases && cp -r eco/mirror/cases $(FAULTS)/mirror_cases
	sed -i '$$ y/0123456789abcdef/123456789abcdef0/' $(FAULTS)/mirror_cases/*/egress.hex
	$(call expect_failure,mirror_cases,^diff -r .*egress.hex,\
	  $(MAKE) --no-print-directory check-mirror-cases MIRROR_CASES_DIR=$(FAULTS)/mirror_cases)

# ============================================================================
# All checks
# ============================================================================
# The loop of project-checks runs them, so that every check runs and a
# missing input counts as failed. scan-part is left out, since the partition
# that it reads is unchanged. The four-state run and the bench runs read the
# patched RTL.
MIRROR_CHECK_VARS = CHECKS=$(MIRROR_CHECKS) TOP_SIGNOFF=$(MIRROR_SIGNOFF) \
                    TOP_FINAL_DEF=$(MIRROR_FINAL_DEF) TOP_FINAL_V=$(MIRROR_SIGNOFF)/layout/final.v \
                    TOP_SPEF_DIR=$(MIRROR_SIGNOFF)/parasitics TOP_REPORT=$(MIRROR_SIGNOFF)/report.json \
                    TOP_SDC=$(RESET_FUNC_SDC) TOP_SHIFT_SDC=$(RESET_SHIFT_SDC) MIRROR_ROUTED_DB=

MIRROR_CHECK_LIST  := route-mirror utilization channel vt-part vt-top ir-sum clock-tree flat-timing scan-top \
                      xprop-mirror bench-mirror
inputs_route-mirror = $(MIRROR_FINAL_DEF) $(PART_LEF)
inputs_xprop-mirror =
inputs_bench-mirror =

.PHONY: mirror-checks
mirror-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(MIRROR_CHECK_LIST)" $(MIRROR_CHECK_VARS) \
	  | sed -u 's/^project-checks:/mirror-checks:/'
