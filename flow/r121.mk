# ----------------------------------------------------------------------------
# r121.mk - tag interlock ECO of 1.2.1 on the mended 1.2 top
# ----------------------------------------------------------------------------
# Run in the release 1.2 make (make r12-r121-TARGET), so that BUILD is the
# 1.2 build folder and the partition's views are those of 1.2. The ECO
# starts from the 1.2 top with rst_ref_n in its core reset clear
# (flow/ref_reset.mk). The patches of the mirror, of eco/interlock/ and of
# eco/ref_reset/ are applied in that order to a copy of the sources in the
# build folder.

R121         := $(BUILD)/allium_ed_r121
R121_SRC     := $(R121)/src
R121_JSON    := $(R121_SRC)/design.json
R121_TOML    := signoff/allium_ed_r121.toml
R121_PATCHES := $(sort $(wildcard eco/interlock/*.patch))
R121_START    = $(RESET)
R121_TESTS   := eco/mirror/tests.txt,eco/interlock/tests.txt,eco/ref_reset/tests.txt

# ============================================================================
# Patched sources
# ============================================================================
.PHONY: r121-src
r121-src: $(R121_SRC)/stamp

$(R121)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* eco/mirror/cases/*/* eco/interlock/cases/*/*) \
    design.json $(MIRROR_PATCHES) $(R121_PATCHES) $(RESET_PATCHES) eco/mirror/tests.txt eco/interlock/tests.txt \
    eco/ref_reset/tests.txt $(R121_TOML) $(RESET_FUNC_SDC) \
    scripts/eco_design_runs.py FORCE
	$(call content_stamp,$^,$(R121_SRC))

$(R121_SRC)/stamp: $(R121)/stamps/src
	rm -rf $(R121_SRC) && mkdir -p $(R121_SRC)/tests
	cp -r rtl tb model $(R121_SRC)/
	cp -r tests/cases $(R121_SRC)/tests/
	cp -r eco/mirror/cases/. $(R121_SRC)/tests/cases/
	if [ -d eco/interlock/cases ]; then cp -r eco/interlock/cases/. $(R121_SRC)/tests/cases/; fi
	for patch in $(MIRROR_PATCHES) $(R121_PATCHES) $(RESET_PATCHES); do \
	  patch -s -p1 -d $(R121_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design_runs.py design.json $(R121_SRC) $(R121_TESTS) $(R121_TOML) --sdc $(RESET_FUNC_SDC) > $(R121_JSON) \
	  || { rm -f $(R121_JSON); exit 1; }
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The script and settings of the 1.2 top. Sign-off compares the ECO's
# netlist with this one, and the hand patch is proved against it first.
R121_RTL = $(patsubst $(MIRROR_SRC)/rtl/%,$(R121_SRC)/rtl/%,$(TOP_RTL))

R121_SYNTH_ENV = $(subst SYNTH_OUT=$(TOP)/synth,SYNTH_OUT=$(R121)/synth,$(subst SYNTH_INCLUDE=$(TOP_INCLUDE),SYNTH_INCLUDE=$(R121_SRC)/rtl,$(subst SYNTH_RTL="$(TOP_RTL)",SYNTH_RTL="$(R121_RTL)",$(subst SYNTH_SDC=$(TOP_SDC),SYNTH_SDC=$(RESET_FUNC_SDC),$(TOP_SYNTH_ENV)))))

.PHONY: r121-synth
r121-synth: $(R121)/synth/synth.v

$(R121)/stamps/synth: $(R121_SRC)/stamp $(RESET_FUNC_SDC) $(PLL_LIB_SS) $(PART_LIB_SS) tools/synth.tcl FORCE
	$(call content_stamp,$(R121_RTL) $(filter-out $(R121_SRC)/stamp,$^),$(R121_SYNTH_ENV) $(TOOL_VERSIONS))

$(R121)/synth/synth.v: $(R121)/stamps/synth
	@mkdir -p $(R121)/synth $(R121)/logs
	rm -rf $(R121)/synth/stages $(R121)/synth/hints
	$(R121_SYNTH_ENV) $(call SYNTHESIZE,$(R121)/synth) > $(R121)/logs/synth.log 2>&1 \
	  || { tail -25 $(R121)/logs/synth.log; exit 1; }
	python3 scripts/top_cells.py $@ allium_ed 13000 | tee $(R121)/synth/cells.txt

# ============================================================================
# Start of the ECO
# ============================================================================
# The ECO starts from the mended 1.2 top only if its layouts are the released
# ones: the partition's GDS against the hand-off hashes of run 025, and the
# top's GDS, DEF and netlist against the hashes of the mended top's build.
R121_HASHES := runs/025_handoff_1.2.sha256 eco/interlock/start.sha256

define r121_check_start
	@for pair in "runs/025_handoff_1.2.sha256 ed_part.gds $(PART)/final.gds" \
	             "eco/interlock/start.sha256 final.gds $(R121_START)/final.gds" \
	             "eco/interlock/start.sha256 final.def $(R121_START)/final.def" \
	             "eco/interlock/start.sha256 final.v $(R121_START)/final.v"; do \
	  set -- $$pair; \
	  want=$$(awk -v name=$$2 '$$2 == name {print $$1}' $$1); \
	  have=$$(sha256sum $$3 | cut -d' ' -f1); \
	  if [ -z "$$want" ] || [ "$$want" != "$$have" ]; then \
	    echo "ECO start: $$3 is not the released $$2 ($$1)"; exit 1; fi; \
	done; echo "ECO start: the mended 1.2 top and the 1.2 partition are the released ones"
endef

.PHONY: r121-check-start
r121-check-start:
	$(call r121_check_start)

# ============================================================================
# Hand patch
# ============================================================================
# The patch on the 1.2 netlist, before spares are assigned, is proved
# equivalent to the synthesis of the patched RTL. scan_out is taken off both,
# and scan_en is held low.
R121_PATCH     := $(R121)/patch
R121_EQ_LIBS   := $(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)
R121_EQ_CLOCKS := ref_clk test_clk

# $(1) folder, $(2) patch file, $(3) start netlist, $(4) synthesis of the
# patched RTL
define r121_equiv_patch
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/interlock_patch.py netlist $(3) $(2) $(1)/patched.v
	python3 scripts/netlist_drop_port.py $(1)/patched.v allium_ed scan_out > $(1)/in/net.v
	python3 scripts/netlist_drop_port.py $(4) allium_ed scan_out > $(1)/in/golden.v
	for lib in $(R121_EQ_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(1)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/in/ ;; esac; \
	done
	printenv R121_EQ_JOB > $(1)/job.yaml
endef

export R121_EQ_JOB = $(call EQUIV_NETLIST_JOB,allium_ed,$(R121_EQ_LIBS),$(R121_EQ_CLOCKS),scan_en,1800)

.PHONY: r121-equiv-patch fault-r121-equiv-patch
r121-equiv-patch: $(R121)/synth/synth.v
	$(call r121_equiv_patch,$(R121_PATCH),eco/interlock/patch.txt,$(R121_START)/final.v,$(R121)/synth/synth.v)
	$(call EQUIV_CHECK,$(R121_PATCH)) > $(abspath $(R121_PATCH))/check.log 2>&1 || { tail -5 $(R121_PATCH)/check.log; exit 1; }
	@tail -1 $(R121_PATCH)/check.log

# The patch with eye 1's A2 pin left on its old net must not be equivalent.
fault-r121-equiv-patch: $(R121)/synth/synth.v
	@mkdir -p $(FAULTS)
	grep -v '^move _35080_/A2 ' eco/interlock/patch.txt > $(FAULTS)/one_side_patch.txt
	$(call r121_equiv_patch,$(FAULTS)/one_side_patch,$(FAULTS)/one_side_patch.txt,$(R121_START)/final.v,$(R121)/synth/synth.v)
	$(call expect_failure,one_side_patch,NOT-EQUIVALENT,( $(call EQUIV_CHECK,$(FAULTS)/one_side_patch) ))

# ============================================================================
# ECO on the final 1.2 top
# ============================================================================
# The spares are assigned from the 1.2 DEF, joined to the new nets, and the
# changed nets are routed in a scratch session whose wiring is spliced into
# the patched DEF. No cell is added, moved or resized. The database is read
# from that DEF with its pins in the 1.2 database's order, so that the
# abstract and netlist keep 1.2's order of terminals.
R121_LAYOUT_ENV = RESULTS=$(R121) MACRO_LEFS="$(PLL_LEF) $(PART_LEF)"

.PHONY: r121-eco r121-gds
r121-eco: $(R121)/final.def
r121-gds: $(R121)/final.gds

$(R121)/stamps/eco: $(R121_START)/final.def $(R121_START)/final.v $(R121_START)/final.gds $(PART)/final.gds $(R121_HASHES) \
    eco/interlock/patch.txt eco/interlock/groups.txt scripts/interlock_patch.py scripts/interlock_splice.py scripts/eco_net_breakdown.py \
    flow/r121/connect.tcl flow/r121/route.tcl flow/r121/finish.tcl flow/r121/pin_order.tcl scripts/def_pin_order.py \
    $(R121_START)/final.odb $(PLL_LEF) $(PART_LEF) FORCE
	$(call content_stamp,$^,$(R121_LAYOUT_ENV) $(TOOL_VERSIONS))

$(R121)/final.def: $(R121)/stamps/eco
	$(call r121_check_start)
	@mkdir -p $(R121)/logs $(R121)/reports
	python3 scripts/interlock_patch.py assign $(R121_START)/final.v eco/interlock/patch.txt $(R121_START)/final.def \
	  $(R121)/reports/assignment.txt eco/interlock/groups.txt
	python3 scripts/interlock_patch.py edits $(R121_START)/final.v eco/interlock/patch.txt $(R121)/reports/assignment.txt \
	  $(R121)/edits.tcl
	START_DEF=$(R121_START)/final.def ECO_EDITS=$(R121)/edits.tcl $(R121_LAYOUT_ENV) \
	  $(call LAYOUT,flow/r121/connect.tcl,$(R121)/logs/connect.log) > /dev/null \
	  || { tail -25 $(R121)/logs/connect.log; exit 1; }
	ECO_EDITS=$(R121)/edits.tcl $(R121_LAYOUT_ENV) \
	  $(call LAYOUT,flow/r121/route.tcl,$(R121)/logs/route.log) > /dev/null \
	  || { tail -25 $(R121)/logs/route.log; exit 1; }
	python3 scripts/interlock_splice.py $(R121)/patched.def $(R121)/scratch.def $(R121)/branched.txt $(R121)/spliced.def
	mv $(R121)/spliced.def $@
	START_DB=$(R121_START)/final.odb PIN_ORDER=$(R121)/pin_order.txt \
	  $(call LAYOUT,flow/r121/pin_order.tcl,$(R121)/logs/pin_order.log) > /dev/null \
	  || { tail -25 $(R121)/logs/pin_order.log; rm -f $@; exit 1; }
	python3 scripts/def_pin_order.py $@ $(R121)/pin_order.txt $(R121)/ordered.def || { rm -f $@; exit 1; }
	CHECK_DEF=$(R121)/ordered.def $(R121_LAYOUT_ENV) $(call LAYOUT,flow/r121/finish.tcl,$(R121)/logs/finish.log) > /dev/null \
	  || { tail -25 $(R121)/logs/finish.log; rm -f $@; exit 1; }
	@mkdir -p $(R121)/start
	CHECK_DEF=$(R121_START)/final.def CHECK_ONLY=1 $(R121_LAYOUT_ENV) RESULTS=$(R121)/start \
	  $(call LAYOUT,flow/r121/finish.tcl,$(R121)/logs/start_check.log) > /dev/null \
	  || { tail -25 $(R121)/logs/start_check.log; rm -f $@; exit 1; }
	@grep -h '^routing violations' $(R121)/logs/start_check.log $(R121)/logs/finish.log
	@python3 scripts/drc_compare.py $(R121)/start/reports/drc.rpt $(R121)/reports/drc.rpt \
	  || { echo "the ECO's wiring is not clean"; rm -f $@; exit 1; }
	@grep -q 'antenna violations 0$$' $(R121)/logs/finish.log || { echo "antenna violations"; rm -f $@; exit 1; }
	python3 scripts/eco_net_breakdown.py $(R121_START)/final.def $@ | tee $(R121)/reports/eco_nets.txt

$(R121)/final.gds: $(R121)/final.def flow/top/merge_gds.py $(PART_GDS)
	klayout -b -zz -r flow/top/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(PLL_LEF) $(PART_LEF))" \
	  -rd def=$(R121)/final.def -rd top=allium_ed \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="ed_part=$(abspath $(PART_GDS))" \
	  -rd empty='ed_pll|fake.*' \
	  -rd out=$@ > $(R121)/logs/gds.log 2>&1 \
	  || { tail -25 $(R121)/logs/gds.log; rm -f $@; exit 1; }

# ============================================================================
# Slack at the hold-cone pins
# ============================================================================
# Read on the signed-off 1.2 top before the patch is fixed, and on the ECO
# after it: setup at the slow corner and hold at the fast and typical ones.
R121_SLACK_RUNS := SS:setup FF:hold TT:hold
R121_SLACK_LIBS_SS = $(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)
R121_SLACK_LIBS_FF = $(FAST_LIBS) $(PLL_LIB_FF) $(PART_LIB_FF)
R121_SLACK_LIBS_TT = $(TYPICAL_LIBS) views/ed_pll_tt.lib $(TOP_PART_VIEWS)/ed_part_tt.lib

# $(1) sign-off folder, $(2) report folder, $(3) corner, $(4) check
r121_slack = SLACK_LIBS="$(R121_SLACK_LIBS_$(3))" SLACK_NETLIST=$(1)/layout/final.v \
               SLACK_SPEF=$(1)/parasitics/$(3).spef SLACK_SDC=$(RESET_FUNC_SDC) SLACK_PATCH=eco/interlock/patch.txt \
               SLACK_CHECK=$(4) $(FLAT_STA) scripts/interlock_slack.tcl > $(2)/slack_$(3)_$(4).txt 2>&1 \
             || { tail -5 $(2)/slack_$(3)_$(4).txt; exit 1; }; \
             grep -E '^(SLACK|ENDPOINTS)' $(2)/slack_$(3)_$(4).txt;

.PHONY: r121-slack-start r121-slack
r121-slack-start:
	@mkdir -p $(R121)/reports/start
	@$(foreach run,$(R121_SLACK_RUNS),$(call r121_slack,$(RESET_SIGNOFF),$(R121)/reports/start,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))

R121_SIGNOFF ?= $(BUILD)/signoff/allium_ed_r121

r121-slack:
	@mkdir -p $(R121)/reports
	@$(foreach run,$(R121_SLACK_RUNS),$(call r121_slack,$(R121_SIGNOFF),$(R121)/reports,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))

# ============================================================================
# Sign-off
# ============================================================================
.PHONY: signoff-r121

signoff-r121: $(R121)/final.gds $(R121)/synth/synth.v check-route-r121 check-bump-sources
	signoff run $(R121_TOML) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(R121_SIGNOFF) $(SIGNOFF_FLAGS)

# ============================================================================
# Masks
# ============================================================================
# Each layer of the 1.2 and 1.2.1 top GDS is merged and compared by XOR. The
# layers that the frozen table keeps must come out the same, and the others
# that differ are the masks to be made again.
R121_KEPT_MASKS := M1 M6 V6 M7
R121_MASKS      := $(R121)/reports/masks.txt

# $(1) 1.2.1 GDS, $(2) report, $(3) extra klayout options
r121_masks = klayout -b -zz -r scripts/gds_layer_diff.py -rd a=$(R121_START)/final.gds -rd b=$(1) -rd top=allium_ed \
               -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(2) -rd kept="$(R121_KEPT_MASKS)" $(3) \
               > $(2).log 2>&1 || { cat $(2).log; exit 1; }; cat $(2)

# The checks never rebuild the layout that they read, so r121-checks
# empties R121_ROUTED.
R121_ROUTED ?= $(R121)/final.gds

.PHONY: check-masks-r121 fault-masks-r121
check-masks-r121: $(R121_ROUTED)
	@mkdir -p $(R121)/reports
	$(call r121_masks,$(R121)/final.gds,$(R121_MASKS))

# A square of M1 drawn into the 1.2.1 top must be found
fault-masks-r121: $(R121)/final.gds
	@mkdir -p $(FAULTS)
	$(call expect_failure,masks_m1,MASKS FAIL: .*M1,\
	  ( $(call r121_masks,$(R121)/final.gds,$(FAULTS)/masks_m1.txt,-rd plant=M1) ))

# ============================================================================
# Picture
# ============================================================================
# The spares that the ECO uses and the wiring of the changed nets
.PHONY: picture-r121
picture-r121: doc/img/allium_ed_r121_eco.png

doc/img/allium_ed_r121_eco.png: $(R121)/final.def scripts/interlock_picture.py
	python3 scripts/interlock_picture.py $(R121_START)/final.def $(R121)/final.def $(R121)/reports/assignment.txt $@ \
	  | tee $(R121)/reports/picture.txt

# ============================================================================
# Project checks
# ============================================================================
# The rules of flow/checks.mk run again in a make of their own, with the
# top's inputs taken from the ECO's layout and sign-off. The partition is
# that of release 1.2, so its own checks are not run again. The function
# checks read the patched RTL.
R121_CHECK_DIR := $(BUILD)/checks_r121
R121_HALO      := $(R121_CHECK_DIR)/final_check_halo.txt

.PHONY: check-route-r121
check-route-r121: $(R121_ROUTED) scripts/check_halo.py
	@mkdir -p $(R121_CHECK_DIR)
	$(call routed_halo,$(R121)/final.def,$(R121_HALO))

R121_CHECK_VARS = CHECKS=$(R121_CHECK_DIR) TOP_SIGNOFF=$(R121_SIGNOFF) \
                  TOP_FINAL_DEF=$(R121)/final.def TOP_FINAL_V=$(R121_SIGNOFF)/layout/final.v \
                  TOP_SPEF_DIR=$(R121_SIGNOFF)/parasitics TOP_REPORT=$(R121_SIGNOFF)/report.json R121_ROUTED= \
                  TOP_SDC=$(RESET_FUNC_SDC) TOP_SHIFT_SDC=$(RESET_SHIFT_SDC)

R121_CHECK_LIST := route-r121 masks-r121 channel vt-part vt-top die-cells ir-sum clock-tree flat-timing scan-top \
                   xprop-r121 bench-r121 bench-credit-r121
inputs_route-r121        = $(R121)/final.def $(PART_LEF)
inputs_masks-r121        = $(R121_START)/final.gds $(R121)/final.gds
inputs_xprop-r121        =
inputs_bench-r121        =
inputs_bench-credit-r121 =

.PHONY: r121-checks
r121-checks:
	$(MAKE) --no-print-directory project-checks PROJECT_CHECKS="$(R121_CHECK_LIST)" $(R121_CHECK_VARS) \
	  | sed -u 's/^project-checks:/r121-checks:/'

# The function checks alone, on the patched sources
.PHONY: signoff-r121-function
signoff-r121-function: r121-src
	signoff run $(R121_TOML) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/allium_ed_r121.function

# ============================================================================
# Faults
# ============================================================================
# Each check that release 1.2.1 adds, on its planted fault
.PHONY: r121-faults
r121-faults: fault-r121-equiv-patch fault-masks-r121 fault-bench-r121
	$(MAKE) --no-print-directory check-handoff-kept-fault RELEASE=1.2.1

# ============================================================================
# Documents
# ============================================================================
# The excerpts of the ECO's sign-off and checks, beside the 1.2 partition's
.PHONY: docs-r121
docs-r121: picture-r121
	python3 scripts/signoff_excerpts.py --part-signoff $(PART_SIGNOFF) --top-signoff $(R121_SIGNOFF) \
	  --checks $(R121_CHECK_DIR) --halo $(R121_HALO) --run $(RUN) --build $(BUILD) --out runs/excerpts_1.2.1.rst
