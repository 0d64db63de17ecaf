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
# All checks
# ============================================================================
# The loop of project-checks runs them, so that every check runs and a
# missing input counts as failed. scan-part and xprop are left out. The
# partition that the first reads is unchanged, and the second runs on RTL,
# not on a layout.
MIRROR_CHECK_VARS = CHECKS=$(MIRROR_CHECKS) TOP_SIGNOFF=$(MIRROR_SIGNOFF) \
                    TOP_FINAL_DEF=$(MIRROR_FINAL_DEF) TOP_FINAL_V=$(MIRROR_SIGNOFF)/layout/final.v \
                    TOP_SPEF_DIR=$(MIRROR_SIGNOFF)/parasitics TOP_REPORT=$(MIRROR_SIGNOFF)/report.json \
                    MIRROR_ROUTED_DB=

MIRROR_CHECK_LIST  := route-mirror utilization channel vt-part vt-top ir-sum clock-tree flat-timing scan-top
inputs_route-mirror = $(MIRROR_FINAL_DEF) $(PART_LEF)

.PHONY: mirror-checks
mirror-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(MIRROR_CHECK_LIST)" $(MIRROR_CHECK_VARS) \
	  | sed -u 's/^project-checks:/mirror-checks:/'
