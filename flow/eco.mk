# ----------------------------------------------------------------------------
# eco.mk - mirror ECO of release 1.1.1 on the mended 1.0 top
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/top.mk. The 1.0 sources stay as
# committed; the patches in eco/mirror/ are applied to a copy in the build
# folder, the sources of release 1.2. The ECO starts from the routed 1.0 top
# with rst_ref_n in its core reset clear (flow/ref_reset.mk), so its
# synthesis, sign-off bench and checks read a second copy with the patches
# of eco/ref_reset/ applied after those of the mirror.

MIRROR       := $(BUILD)/allium_ed_mirror
MIRROR_SRC   := $(MIRROR)/src
MIRROR_JSON  := $(MIRROR_SRC)/design.json
MIRROR_PATCHES := $(sort $(wildcard eco/mirror/*.patch))

# ============================================================================
# Patched sources
# ============================================================================
# The copy holds the RTL, the testbench, the reference model and the test
# cases, with the patches applied and the design file pointed at the copy.
# The mirrored cases join the 1.0 cases there, so that the patched model's
# tests check them and the bench data of the design file holds them. These
# are the sources of release 1.2, whose configuration names the extra bench.
.PHONY: mirror-src
mirror-src: $(MIRROR_SRC)/stamp

$(MIRROR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* eco/mirror/cases/*/*) design.json \
    $(MIRROR_PATCHES) eco/mirror/tests.txt signoff/allium_ed_r12.toml scripts/eco_design_runs.py FORCE
	$(call content_stamp,$^,$(MIRROR_SRC))

$(MIRROR_SRC)/stamp: $(MIRROR)/stamps/src
	rm -rf $(MIRROR_SRC) && mkdir -p $(MIRROR_SRC)/tests
	cp -r rtl tb model $(MIRROR_SRC)/
	cp -r tests/cases $(MIRROR_SRC)/tests/
	cp -r eco/mirror/cases/. $(MIRROR_SRC)/tests/cases/
	for patch in $(MIRROR_PATCHES); do \
	  patch -s -p1 -d $(MIRROR_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design_runs.py design.json $(MIRROR_SRC) eco/mirror/tests.txt signoff/allium_ed_r12.toml \
	  > $(MIRROR_JSON) || { rm -f $(MIRROR_JSON); exit 1; }
	touch $@

# Sources of release 1.1.1: the mirror's, with rst_ref_n in the core clear
MIRROR_ECO_SRC   := $(MIRROR)/src_reset
MIRROR_ECO_JSON  := $(MIRROR_ECO_SRC)/design.json
MIRROR_ECO_TESTS := eco/mirror/tests.txt,eco/ref_reset/tests.txt

.PHONY: mirror-eco-src
mirror-eco-src: $(MIRROR_ECO_SRC)/stamp

$(MIRROR)/stamps/src_reset: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* eco/mirror/cases/*/*) design.json \
    $(MIRROR_PATCHES) $(RESET_PATCHES) eco/mirror/tests.txt eco/ref_reset/tests.txt signoff/allium_ed_mirror.toml \
    $(RESET_FUNC_SDC) scripts/eco_design_runs.py FORCE
	$(call content_stamp,$^,$(MIRROR_ECO_SRC))

$(MIRROR_ECO_SRC)/stamp: $(MIRROR)/stamps/src_reset
	$(call patched_sources,$(MIRROR_ECO_SRC),$(MIRROR_PATCHES) $(RESET_PATCHES),eco/mirror/cases,$(MIRROR_ECO_TESTS),signoff/allium_ed_mirror.toml)
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The same script and settings as the 1.0 top, with the constraints of the
# mended releases. Sign-off compares the ECO's netlist with this one.
MIRROR_RTL = $(patsubst rtl/%,$(MIRROR_ECO_SRC)/rtl/%,$(TOP_RTL))

MIRROR_SYNTH_ENV = SYNTH_TOP=allium_ed SYNTH_OUT=$(MIRROR)/synth THREADS=$(THREADS) \
                   SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(PLL_LIB_SS) $(PART_LIB_SS)" \
                   SYNTH_DONT_USE="$(filter-out DFFASRHQN*,$(DONT_USE))" \
                   SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
                   SYNTH_CLOCK_GATE="" SYNTH_CLOCK_GATE_MIN_BITS=4 \
                   SYNTH_INCLUDE=$(MIRROR_ECO_SRC)/rtl SYNTH_RTL="$(MIRROR_RTL)" \
                   SYNTH_SDC=$(RESET_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

.PHONY: synth-mirror
synth-mirror: $(MIRROR)/synth/synth.v

$(MIRROR)/stamps/synth: $(MIRROR_ECO_SRC)/stamp $(RESET_FUNC_SDC) $(PLL_LIB_SS) $(PART_LIB_SS) tools/synth.tcl FORCE
	$(call content_stamp,$(MIRROR_RTL) $(filter-out $(MIRROR_ECO_SRC)/stamp,$^),$(MIRROR_SYNTH_ENV) $(TOOL_VERSIONS))

$(MIRROR)/synth/synth.v: $(MIRROR)/stamps/synth
	@mkdir -p $(MIRROR)/synth $(MIRROR)/logs
	rm -rf $(MIRROR)/synth/stages $(MIRROR)/synth/hints
	$(MIRROR_SYNTH_ENV) $(call SYNTHESIZE,$(MIRROR)/synth) > $(MIRROR)/logs/synth.log 2>&1 \
	  || { tail -25 $(MIRROR)/logs/synth.log; exit 1; }
	python3 scripts/top_cells.py $@ allium_ed 13000 | tee $(MIRROR)/synth/cells.txt

# ============================================================================
# Slack of the egress paths on the start layout
# ============================================================================
# Flat timing of the signed-off 1.0 top (TOP_SIGNOFF) at the paths into the
# egress port registers, through the merge select, from tready, and into the
# code buffer's column bits and in_entry_q. Read before an ECO places logic
# on them.
CHECK_LIBS_TT   = $(TYPICAL_LIBS) $(SRAM_LIBS) views/ed_pll_tt.lib
ECO_SLACK_RUNS := func:SS:setup func:FF:hold func:TT:hold shift:SS:setup shift:FF:hold shift:TT:hold

# $(1) mode, $(2) corner, $(3) setup or hold
eco_slack_run = $(call FLAT_ENV,$(2)) FLAT_MODE=$(1) FLAT_CORNER=$(2) PROBE_CHECK=$(3) \
                  FLAT_SDC=constraints/allium_ed_$(1).sdc $(FLAT_STA) scripts/eco_path_slack.tcl \
                  > $(CHECKS)/eco_slack/$(1)_$(2).log 2>&1 \
                || { tail -5 $(CHECKS)/eco_slack/$(1)_$(2).log; exit 1; }; \
                grep '^PROBE' $(CHECKS)/eco_slack/$(1)_$(2).log;

.PHONY: eco-path-slack
eco-path-slack:
	@mkdir -p $(CHECKS)/eco_slack
	@$(foreach run,$(ECO_SLACK_RUNS),$(call eco_slack_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))))

# ============================================================================
# ECO on the mended 1.0 top
# ============================================================================
# The script starts from the mended top's routed database before fill,
# which is also the frozen start of the ECO's sign-off, and writes the ECO's
# final database, DEF, netlist and parasitics.
MIRROR_ENV = RESULTS=$(MIRROR) START_DB=$(RESET)/eco_route.odb SDC=$(RESET_FUNC_SDC) \
             SLOW_LIB_FILES="$(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)" \
             FAST_LIB_FILES="$(FAST_LIBS) $(PLL_LIB_FF) $(PART_LIB_FF)"

.PHONY: eco-mirror gds-mirror

eco-mirror: $(MIRROR)/final.odb
gds-mirror: $(MIRROR)/final.gds

$(MIRROR)/stamps/eco: $(RESET)/eco_route.odb flow/eco/mirror.tcl flow/top/settings.tcl flow/common/open_corners.tcl \
    flow/top/clock_report.tcl scripts/eco_net_breakdown.py $(RESET_FUNC_SDC) $(PART_LIB_SS) $(PART_LIB_FF) FORCE
	$(call content_stamp,$^,$(MIRROR_ENV) $(TOOL_VERSIONS))

$(MIRROR)/final.odb: $(MIRROR)/stamps/eco
	@mkdir -p $(MIRROR)/logs $(MIRROR)/reports
	$(MIRROR_ENV) $(call LAYOUT,flow/eco/mirror.tcl,$(MIRROR)/logs/eco.log) > /dev/null \
	  || { tail -25 $(MIRROR)/logs/eco.log; exit 1; }
	@if $(call LAYOUT_SDC_FAULTS,$(MIRROR)/logs/eco.log); then echo "constraints that match nothing"; exit 1; fi
	cat $(MIRROR)/reports/eco_summary.txt
	python3 scripts/eco_net_breakdown.py $(RESET)/eco_route.def $(MIRROR)/final.def | tee $(MIRROR)/reports/eco_nets.txt

# GDS: as the 1.0 top's, from the ECO's DEF
$(MIRROR)/final.gds: $(MIRROR)/final.odb flow/top/merge_gds.py $(PART_GDS)
	klayout -b -zz -r flow/top/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(PLL_LEF) $(PART_LEF))" \
	  -rd def=$(MIRROR)/final.def -rd top=allium_ed \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="ed_part=$(abspath $(PART_GDS))" \
	  -rd empty='ed_pll|fake.*' \
	  -rd out=$@ > $(MIRROR)/logs/gds.log 2>&1 \
	  || { tail -25 $(MIRROR)/logs/gds.log; rm -f $@; exit 1; }

# ============================================================================
# Sign-off of the ECO
# ============================================================================
# The ECO's own configuration: the top's locked limits, the patched RTL and
# bench, and the frozen check against the routed 1.0 top before fill.
MIRROR_SIGNOFF ?= $(BUILD)/signoff/allium_ed_mirror

.PHONY: signoff-mirror signoff-mirror-function

signoff-mirror: $(MIRROR)/final.gds $(MIRROR)/synth/synth.v check-route-mirror check-bump-sources
	signoff run signoff/allium_ed_mirror.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(MIRROR_SIGNOFF) $(SIGNOFF_FLAGS)

# The function checks alone, on the patched sources
signoff-mirror-function: mirror-eco-src
	signoff run signoff/allium_ed_mirror.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/allium_ed_mirror.function

# ============================================================================
# Picture
# ============================================================================
# The cells that the ECO added, in red, on the routed top
.PHONY: picture-mirror
picture-mirror: doc/img/allium_ed_mirror_eco.png

doc/img/allium_ed_mirror_eco.png: $(MIRROR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(RESET)/eco_route.def $(MIRROR)/final.def $@ \
	  --lef $(PART_LEF) --lef $(PLL_LEF) --pixel 0.5 | tee $(MIRROR)/reports/eco_cells.txt

# ============================================================================
# Documents of release 1.1.1
# ============================================================================
# The scan chains of the ECO's netlist and the excerpts of its sign-off. The
# other integration tables are those of release 1.0 and go to the build.
.PHONY: docs-mirror
docs-mirror:
	@mkdir -p $(DOC_GEN) $(MIRROR)/docs
	python3 scripts/integration_tables.py --def $(MIRROR)/final.def $(foreach lef,$(DOC_LEFS),--lef $(lef)) \
	  --bumps $(TOP_BUMPS) --top-signoff $(MIRROR_SIGNOFF) --scan-log $(MIRROR_CHECKS)/scan_top/chains.log \
	  --run $(RUN) --clock-report $(MIRROR)/reports/final_clock.txt --pll-lef $(PLL_LEF) \
	  --supplies $(MIRROR)/docs/supplies.rst --scan $(DOC_GEN)/scan_chains_1.1.1.rst --pins $(MIRROR)/docs/pins.rst \
	  --streams $(MIRROR)/docs/streams.rst --pll $(MIRROR)/docs/pll_pins.rst
	python3 scripts/signoff_excerpts.py --part-signoff $(PART_SIGNOFF) --top-signoff $(MIRROR_SIGNOFF) \
	  --checks $(MIRROR_CHECKS) --halo $(MIRROR_CHECKS)/final_check_halo.txt --run $(RUN) \
	  --out runs/excerpts_1.1.1.rst

# ============================================================================
# Faults
# ============================================================================
# The design file of the copy must not be written when the extra bench of
# the configuration misses a run that eco/mirror/tests.txt moves there.
.PHONY: fault-eco-design-json
fault-eco-design-json:
	@mkdir -p $(FAULTS)
	sed 's/, "+test=single_subfield"\]/]/' signoff/allium_ed_r12.toml > $(FAULTS)/extra_bench.toml
	@! cmp -s signoff/allium_ed_r12.toml $(FAULTS)/extra_bench.toml || { echo "fault-eco-design-json: no run taken out"; exit 1; }
	$(call expect_failure,extra_bench,eco_design_runs: the extra bench runs,\
	  python3 scripts/eco_design_runs.py design.json $(FAULTS)/copy eco/mirror/tests.txt $(FAULTS)/extra_bench.toml)
