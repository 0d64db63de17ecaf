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
check-xprop-mirror: mirror-src
	DESIGN_FILE=$(MIRROR_JSON) XPROP_RUN=$(MIRROR_XPROP_RUN) BUILD_DIR=$(MIRROR_CHECKS)/xprop bash tests/check_xprop.sh

# ============================================================================
# Every bench run of release 1.1
# ============================================================================
# The runs of the copy's design file and those that the ECO's configuration
# keeps in its extra bench, in Verilator and in four states
MIRROR_EXTRA_RUNS = $(shell awk '$$1 == "extra" {print "+test=" $$2}' eco/mirror/tests.txt)

.PHONY: check-bench-mirror
check-bench-mirror: mirror-src
	DESIGN_FILE=$(MIRROR_JSON) BUILD_DIR=$(MIRROR_CHECKS)/bench THREADS=$(THREADS) \
	  tests/run_bench.sh all $$(python3 -c "import json; print(' '.join(json.load(open('$(MIRROR_JSON)'))['bench']['plusargs']))") \
	  $(MIRROR_EXTRA_RUNS)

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
                    MIRROR_ROUTED_DB=

MIRROR_CHECK_LIST  := route-mirror utilization channel vt-part vt-top ir-sum clock-tree flat-timing scan-top \
                      xprop-mirror bench-mirror
inputs_route-mirror = $(MIRROR_FINAL_DEF) $(PART_LEF)
inputs_xprop-mirror =
inputs_bench-mirror =

.PHONY: mirror-checks
mirror-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(MIRROR_CHECK_LIST)" $(MIRROR_CHECK_VARS) \
	  | sed -u 's/^project-checks:/mirror-checks:/'
