# ----------------------------------------------------------------------------
# r12.mk - release 1.2 builds on new base layers
# ----------------------------------------------------------------------------
# Release 1.2 runs the targets of both levels again in a make of its own,
# in the build folder's r12/, with its stage scripts and settings in
# flow/r12/ and its sign-off configurations. Stages that 1.2 leaves alone
# run the 1.0 scripts. The top is built from the patched sources that the
# mirror ECO reads, copied into that folder.

R12_BUILD := $(BUILD)/r12
R12_SRC   := $(R12_BUILD)/allium_ed_mirror/src

R12_VARS = R12_MAKE=1 BUILD=$(R12_BUILD) THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
           PART_FLOW=flow/r12/part PART_TOML=signoff/ed_part_r12.toml PART_CLOCK_GATING=1 \
           PART_SETTINGS="flow/part/settings.tcl flow/r12/part/settings.tcl flow/r12/common/restitch.tcl flow/r12/common/spares.tcl flow/r12/common/hold_pad.tcl" \
           PART_COMMON="flow/part/settings.tcl flow/r12/part/settings.tcl flow/common/open.tcl" \
           TOP_FLOW=flow/r12/top TOP_TOML=signoff/allium_ed_r12.toml \
           TOP_SETTINGS="flow/top/settings.tcl flow/r12/top/settings.tcl flow/r12/common/restitch.tcl flow/r12/common/spares.tcl flow/r12/common/hold_pad.tcl" \
           TOP_COMMON="flow/top/settings.tcl flow/r12/top/settings.tcl flow/common/open.tcl" \
           TOP_INCLUDE=$(R12_SRC)/rtl TOP_ROUTED_PNG=doc/img/allium_ed_r12_routed.png \
           DOC_GEN=doc/generated/r12 BUMP_MAP_PNG=doc/img/bump_map_r12.png EXCERPTS_OUT=runs/excerpts_1.2.rst \
           DOC_TOP_RTL=$(R12_SRC)/rtl/allium_ed.sv \
           FLAT_RUNS="func:SS:setup func:SS:hold func:FF:hold func:TT:hold shift:SS:setup shift:SS:hold shift:FF:hold shift:TT:hold" \
           FLAT_FLOOR_setup=25 FLAT_FLOOR_hold=2 VT_MAX_COUNT_PART=2189 VT_MAX_COUNT_TOP=2015 \
           PROJECT_CHECKS="utilization channel vt-part vt-top die-cells ir-sum clock-tree flat-timing scan-part scan-top xprop" \
           TOP_RTL="$(patsubst rtl/%,$(R12_SRC)/rtl/%,$(TOP_RTL))"

# Run 021's SLVT counts (release 1.1.1) bound those of 1.2 at each level.

# make r12-TARGET runs TARGET of the release 1.2 build, for example
# r12-cts-part, r12-signoff-part or r12-signoff-top.
.PHONY: r12-src
r12-src:
	$(MAKE) --no-print-directory $(R12_VARS) mirror-src

r12-%: r12-src
	$(MAKE) --no-print-directory $(R12_VARS) $*
