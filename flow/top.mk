# ----------------------------------------------------------------------------
# top.mk - synthesis and layout of the allium_ed top level
# ----------------------------------------------------------------------------
# Included by the root Makefile, after the kit and partition variables.

TOP          := $(BUILD)/allium_ed
TOP_JSON     := design.json
TOP_SDC      := constraints/allium_ed_func.sdc
TOP_SHIFT_SDC := constraints/allium_ed_shift.sdc
TOP_COMMON   ?= flow/top/settings.tcl flow/common/open.tcl
TOP_SETTINGS ?= flow/top/settings.tcl
TOP_TOML     ?= signoff/allium_ed.toml
TOP_INCLUDE  ?= rtl

# A release's own stage scripts stand in TOP_FLOW, as for the partition.
TOP_FLOW     ?= flow/top
top_script    = $(firstword $(foreach dir,$(TOP_FLOW),$(wildcard $(dir)/$(1).tcl)) flow/top/$(1).tcl)

# The top's own RTL: the design's files less the partition's units. The
# partition is a black box here, bound to its Liberty view.
TOP_RTL      ?= $(shell python3 -c "import json; \
  top = json.load(open('$(TOP_JSON)'))['files']; \
  part = set(json.load(open('$(PART_JSON)'))['files']) - {'rtl/ed_pkg.sv', 'rtl/ed_clk_gate.sv'}; \
  print(' '.join(f for f in top if f not in part))")

# ============================================================================
# Macro views
# ============================================================================

PLL_LEF      := views/ed_pll.lef
PLL_LIBS     := views/ed_pll_ss.lib views/ed_pll_tt.lib views/ed_pll_ff.lib
PLL_LIB_SS   := views/ed_pll_ss.lib

# The partition's abstract and timing views, from the partition flow
# (views-part). Until that has written them, an interim abstract is made
# here from its placed database, under the same names.
INTERIM      := $(TOP)/interim
TOP_PART_VIEWS ?= $(if $(wildcard $(PART_VIEWS)/ed_part.lef),$(PART_VIEWS),$(INTERIM))
PART_LEF     := $(TOP_PART_VIEWS)/ed_part.lef
PART_LIB_SS  := $(TOP_PART_VIEWS)/ed_part_ss.lib
PART_DB      ?= $(PART)/5_place.odb

.PHONY: pll-views interim-part-views

pll-views: $(PLL_LEF) $(PLL_LIBS)

$(PLL_LEF) $(PLL_LIBS) &: scripts/make_pll_views.py
	python3 scripts/make_pll_views.py views

# one session a corner, so that each view keeps its own clock-to-output
interim-part-views: $(INTERIM)/ed_part.lef

$(INTERIM)/ed_part.lef $(foreach corner,ss tt ff,$(INTERIM)/ed_part_$(corner).lib) &: \
    $(PART_DB) flow/top/part_views.tcl $(PART_SDC)
	@mkdir -p $(INTERIM) $(TOP)/logs
	$(foreach corner,ss tt ff,\
	  VIEWS=$(INTERIM) CORNER=$(corner) PART_DB=$(PART_DB) PART_SDC=$(PART_SDC) \
	  LIB_FILES="$(VIEW_LIBS_$(corner))" \
	  $(call LAYOUT,flow/top/part_views.tcl,$(TOP)/logs/part_views_$(corner).log) > /dev/null \
	  || { tail -25 $(TOP)/logs/part_views_$(corner).log; exit 1; };)

# ============================================================================
# Synthesis
# ============================================================================

# Only the synchronizers use the asynchronous-reset flop.
TOP_SYNTH_ENV = SYNTH_TOP=allium_ed SYNTH_OUT=$(TOP)/synth THREADS=$(THREADS) \
                SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(PLL_LIB_SS) $(PART_LIB_SS)" \
                SYNTH_DONT_USE="$(filter-out DFFASRHQN*,$(DONT_USE))" \
                SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
                SYNTH_CLOCK_GATE="" SYNTH_CLOCK_GATE_MIN_BITS=4 \
                SYNTH_INCLUDE=$(TOP_INCLUDE) SYNTH_RTL="$(TOP_RTL)" \
                SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff

TOP_LAYOUT_ENV = RESULTS=$(TOP) LIB_FILES="$(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)" \
                 MACRO_LEFS="$(PLL_LEF) $(PART_LEF)" SDC=$(TOP_SDC)

.PHONY: top synth-top floorplan-top place-top picture-top check-top \
        check-halo-faults check-top-floorplan check-top-floorplan-faults signoff-early-top ci-top

top: place-top
synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/5_place.odb

$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(PLL_LIB_SS) $(PART_LIB_SS) tools/synth.tcl FORCE
	$(call content_stamp,$^,$(TOP_SYNTH_ENV) $(TOOL_VERSIONS))

$(TOP)/synth/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/synth $(TOP)/logs
	rm -rf $(TOP)/synth/stages $(TOP)/synth/hints
	$(TOP_SYNTH_ENV) $(call SYNTHESIZE,$(TOP)/synth) > $(TOP)/logs/synth.log 2>&1
	python3 scripts/top_cells.py $@ allium_ed 13000 | tee $(TOP)/synth/cells.txt
	cp $@ $(TOP)/synth.v

# ============================================================================
# Layout
# ============================================================================
# $(1) stage, $(2) its script, $(3) its input, $(4) further inputs
define top_stage
$(TOP)/stamps/$(1): $(3) $(call top_script,$(2)) $(TOP_COMMON) $(4) FORCE
	$$(call content_stamp,$$^,$$(TOP_LAYOUT_ENV) $$(TOOL_VERSIONS))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$$(TOP_LAYOUT_ENV) $$(call LAYOUT,$(call top_script,$(2)),$(TOP)/logs/$(1).log) > /dev/null \
	  || { tail -25 $(TOP)/logs/$(1).log; exit 1; }
	@if $$(call LAYOUT_SDC_FAULTS,$(TOP)/logs/$(1).log); then echo "constraints that match nothing"; exit 1; fi
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP)/synth/synth.v,$(PLL_LEF) $(PART_LEF)))
$(eval $(call top_stage,2_scan,scan,$(TOP)/1_floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_pdn,pdn,$(TOP)/2_scan.odb,))
$(eval $(call top_stage,4_stitch,stitch,$(TOP)/3_pdn.odb,))
$(eval $(call top_stage,5_place,place,$(TOP)/4_stitch.odb,$(TOP_SDC)))

# ============================================================================
# Checks
# ============================================================================

HALO_ARGS = --def $(TOP)/5_place.def --pll-lef $(PLL_LEF) \
            $(foreach lef,$(SC_LEFS) $(PART_LEF),--lef $(lef))

check-top: $(TOP)/5_place.odb scripts/check_halo.py
	python3 scripts/check_halo.py $(HALO_ARGS) > $(TOP)/reports/check_halo.txt \
	  || { cat $(TOP)/reports/check_halo.txt; exit 1; }
	tail -1 $(TOP)/reports/check_halo.txt

# The halo check must fail on a cell, a foreign wire and a supply strap
# planted in the halo, and on a layout cut short.
check-halo-faults: $(TOP)/5_place.odb scripts/check_halo.py scripts/check_halo_faults.py
	python3 scripts/check_halo_faults.py $(TOP)/faults -- $(HALO_ARGS)

# Floorplan, pins, layers and scan chains of the placed top against the
# release's settings files
TOP_FLOORPLAN_ENV = TOP_SETTINGS_FILES="$(filter %settings.tcl,$(TOP_SETTINGS))" MACRO_LEFS="$(PLL_LEF) $(PART_LEF)"
TOP_FLOORPLAN_RUN = openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_top_floorplan.tcl

check-top-floorplan: $(TOP)/5_place.odb scripts/check_top_floorplan.tcl
	@mkdir -p $(TOP)/reports
	DEF=$(TOP)/5_place.def $(TOP_FLOORPLAN_ENV) $(TOP_FLOORPLAN_RUN) 2>&1 \
	  | tee $(TOP)/reports/check_top_floorplan.txt; \
	  grep -q "^TOP FLOORPLAN PASS" $(TOP)/reports/check_top_floorplan.txt

# The check must fail on a broken top chain link, swapped partition scan
# outputs, a pin on the wrong edge, a turned partition, a moved PLL, signal
# layers onto M8 and a layout cut short.
check-top-floorplan-faults: $(TOP)/5_place.odb scripts/check_top_floorplan.tcl scripts/check_top_floorplan_faults.py
	$(TOP_FLOORPLAN_ENV) python3 scripts/check_top_floorplan_faults.py $(TOP)/faults $(TOP)/5_place.def \
	  -- $(TOP_FLOORPLAN_RUN)

picture-top: doc/img/allium_ed_placed.png

doc/img/allium_ed_placed.png: $(TOP)/5_place.odb flow/top/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/5_place.def IMAGE=$@ \
	  MACRO_LEFS="$(PLL_LEF) $(PART_LEF)" \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# Sign-off's early run on the placed top, both modes
signoff-early-top: $(TOP)/5_place.odb
	signoff run $(TOP_TOML) -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/allium_ed.early --early $(TOP)/5_place.def

ci-top: place-top check-top signoff-early-top check-bump-sources

# Sign-off's function checks alone, for CI
.PHONY: signoff-function-top
signoff-function-top:
	signoff run $(TOP_TOML) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/allium_ed.function

# ============================================================================
# Clock tree, routing and finish
# ============================================================================
# From the tree on, setup is repaired at the slow corner and hold at the
# fast one, so these stages load both, each with the macros' views of its
# corner.
PLL_LIB_FF   := views/ed_pll_ff.lib
PART_LIB_FF  := $(TOP_PART_VIEWS)/ed_part_ff.lib

TOP_CORNERS_ENV = RESULTS=$(TOP) SDC=$(TOP_SDC) \
                  SLOW_LIB_FILES="$(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)" \
                  FAST_LIB_FILES="$(FAST_LIBS) $(PLL_LIB_FF) $(PART_LIB_FF)"

.PHONY: cts-top route-top finish-top gds-top

cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/7_route.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# $(1) stage, $(2) its script, $(3) its input, $(4) further inputs
define top_corners_stage
$(TOP)/stamps/$(1): $(3) $(call top_script,$(2)) $(TOP_SETTINGS) flow/common/open_corners.tcl $(TOP_SDC) \
    $(PART_LIB_SS) $(PART_LIB_FF) $(4) FORCE
	$$(call content_stamp,$$^,$$(TOP_CORNERS_ENV) $$(TOOL_VERSIONS))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$$(TOP_CORNERS_ENV) $$(call LAYOUT,$(call top_script,$(2)),$(TOP)/logs/$(1).log) > /dev/null \
	  || { tail -25 $(TOP)/logs/$(1).log; exit 1; }
	@if $$(call LAYOUT_SDC_FAULTS,$(TOP)/logs/$(1).log); then echo "constraints that match nothing"; exit 1; fi
endef

$(eval $(call top_corners_stage,6_cts,cts,$(TOP)/5_place.odb,flow/top/clock_report.tcl))
$(eval $(call top_corners_stage,7_route,route,$(TOP)/6_cts.odb,flow/top/clock_report.tcl))
$(eval $(call top_corners_stage,final,finish,$(TOP)/7_route.odb,flow/top/clock_report.tcl))

# GDS: the routed DEF streamed with the cells' layouts and the partitions'
# GDS. The PLL has no layout and stays an empty cell, a black box for
# sign-off, as do the SRAMs inside the partitions.
PART_GDS     ?= $(PART)/final.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The reader takes relative LEF paths from the DEF's folder, and without
# the partition's LEF it places the mirrored partitions by their origin, so
# every path is made absolute.
$(TOP)/final.gds: $(TOP)/final.odb flow/top/merge_gds.py $(PART_GDS)
	klayout -b -zz -r flow/top/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(PLL_LEF) $(PART_LEF))" \
	  -rd def=$(TOP)/final.def -rd top=allium_ed \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="ed_part=$(abspath $(PART_GDS))" \
	  -rd empty='ed_pll|fake.*' \
	  -rd out=$@ > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -25 $(TOP)/logs/gds.log; rm -f $@; exit 1; }

# The routed halo: no cell, no foreign wire, and the PLL's own nets only in
# the openings in front of their pins.
# $(1) routed DEF, $(2) report
define routed_halo
	python3 scripts/check_halo.py --routed --def $(1) --pll-lef $(PLL_LEF) \
	  $(foreach lef,$(SC_LEFS) $(PART_LEF),--lef $(lef)) > $(2) \
	  || { cat $(2); exit 1; }
	tail -1 $(2)
endef

.PHONY: check-route-top
check-route-top: $(TOP)/final.odb scripts/check_halo.py
	$(call routed_halo,$(TOP)/final.def,$(TOP)/reports/final_check_halo.txt)

# Sign-off on the routed top, every check
TOP_SIGNOFF ?= $(BUILD)/signoff/allium_ed

# Sign-off feeds the IR analysis at the bumps listed in its configuration,
# which must be the ones that the power-grid stage drew.
.PHONY: check-bump-sources
check-bump-sources: $(TOP)/3_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --check $(TOP)/bumps.txt $(TOP_TOML)

# Drop maps of the core rails from sign-off's IR analysis
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP)/reports/ir_vdd.png \
	  --script $(TOP_SIGNOFF)/ir/VDD.tcl
	python3 scripts/ir_map.py $(TOP_SIGNOFF)/ir/VSS.voltage.csv $(TOP)/reports/ir_vss.png \
	  --script $(TOP_SIGNOFF)/ir/VSS.tcl --ground

.PHONY: signoff-top
signoff-top: $(TOP)/final.gds check-route-top check-bump-sources
	signoff run $(TOP_TOML) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF) $(SIGNOFF_FLAGS)

# Picture of the routed top: partitions, spine, PLL with its halo, and the
# clock trunk on M6 and M7
.PHONY: picture-routed-top
TOP_ROUTED_PNG ?= doc/img/allium_ed_routed.png

picture-routed-top: $(TOP_ROUTED_PNG)

$(TOP_ROUTED_PNG): $(TOP)/final.odb flow/top/picture_routed.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def IMAGE=$(TOP)/reports/final.png \
	  MACRO_LEFS="$(PLL_LEF) $(PART_LEF)" \
	  openroad -no_init -no_splash -exit flow/top/picture_routed.tcl > $(TOP)/logs/picture_routed.log 2>&1
	convert $(TOP)/reports/final.png -colors 64 $@
