# ----------------------------------------------------------------------------
# Makefile - builds of the Allium-ED levels
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

.PHONY: FORCE
.DELETE_ON_ERROR:
.SECONDARY:

# Stage inputs: the stamp is rewritten only when the content of the inputs
# (or the settings string) changes, so a stage reruns on content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@sum=$$( { echo '$(2)'; sha256sum $(filter-out FORCE,$(1)) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; echo "inputs changed: $@"; fi
endef

# ============================================================================
# Kit
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS   := AO INVBUF OA SIMPLE SEQ

# LVT first: it gives the flops and clock buffers their flavour.
cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIB_GROUPS),\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))

export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export RC_TCL     := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SLOW_LIBS    := $(call cell_libs,SS)

SRAMS        := fakeram_256x128 fakeregfile_64x64
SRAM_LEFS    := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS    := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Cells kept out of synthesis: the kit's congested small cells, scan flops
# (swapped in after the floorplan), every sequential cell without a scan
# twin, and all clock gates but the one that the RTL's wrapper names.
CLOCK_GATE   := ICGx1_ASAP7_75t_R
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* \
                ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# ============================================================================
# Partition ed_part
# ============================================================================

PART         := $(BUILD)/ed_part
PART_JSON    := designs/ed_part.json
PART_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PART_JSON)'))['files']))")
PART_SDC     ?= constraints/ed_part_func.sdc
PART_CLOCK_GATING ?= 0
PART_COMMON  ?= flow/part/settings.tcl flow/common/open.tcl
PART_SETTINGS ?= flow/part/settings.tcl
PART_INCLUDE ?= rtl
PART_TOML    ?= signoff/ed_part.toml

# A release's own stage scripts stand in PART_FLOW, a list of folders read
# in order; stages that none holds run the 1.0 scripts.
PART_FLOW    ?= flow/part
part_script   = $(firstword $(foreach dir,$(PART_FLOW),$(wildcard $(dir)/$(1).tcl)) flow/part/$(1).tcl)

PART_SYNTH_ENV = SYNTH_TOP=ed_part SYNTH_OUT=$(PART)/synth THREADS=$(THREADS) \
                 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
                 SYNTH_DONT_USE="$(DONT_USE)" \
                 SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
                 SYNTH_CLOCK_GATE="$(if $(filter 1,$(PART_CLOCK_GATING)),$(CLOCK_GATE))" \
                 SYNTH_CLOCK_GATE_MIN_BITS=4 \
                 SYNTH_INCLUDE=$(PART_INCLUDE) SYNTH_RTL="$(PART_RTL)" \
                 SYNTH_SDC=$(PART_SDC) SYNTH_SDC_DIR=/opt/signoff

PART_LAYOUT_ENV = RESULTS=$(PART) LIB_FILES="$(SLOW_LIBS) $(SRAM_LIBS)" \
                  MACRO_LEFS="$(SRAM_LEFS)" SDC=$(PART_SDC)

.PHONY: part synth-part floorplan-part scan-part pdn-part stitch-part place-part \
        picture-part check-part equiv-part signoff-early-part ci-part

part: place-part
synth-part: $(PART)/synth/synth.v
floorplan-part: $(PART)/1_floorplan.odb
scan-part: $(PART)/2_scan.odb
pdn-part: $(PART)/3_pdn.odb
stitch-part: $(PART)/4_stitch.odb
place-part: $(PART)/5_place.odb

# Synthesis
$(PART)/stamps/synth: $(PART_RTL) $(PART_SDC) tools/synth.tcl FORCE
	$(call content_stamp,$^,$(PART_SYNTH_ENV) $(TOOL_VERSIONS))

$(PART)/synth/synth.v: $(PART)/stamps/synth
	@mkdir -p $(PART)/synth $(PART)/logs
	rm -rf $(PART)/synth/stages $(PART)/synth/hints
	$(PART_SYNTH_ENV) $(call SYNTHESIZE,$(PART)/synth) > $(PART)/logs/synth.log 2>&1 \
	  || { tail -25 $(PART)/logs/synth.log; exit 1; }
	@if $(call SYNTH_SDC_FAULTS,$(PART)/logs/synth.log); then echo "constraints not applied"; exit 1; fi
	python3 scripts/cell_mix.py $@ ed_part --planned 26000 | tee $(PART)/synth/cell_mix.txt

# Layout stages: each reads the database of the one before and writes its own.
# $(1) stage, $(2) its script, $(3) its input, $(4) further inputs
define part_stage
$(PART)/stamps/$(1): $(3) $(call part_script,$(2)) $(PART_COMMON) $(4) FORCE
	$$(call content_stamp,$$^,$$(PART_LAYOUT_ENV) $$(TOOL_VERSIONS))

$(PART)/$(1).odb: $(PART)/stamps/$(1)
	@mkdir -p $(PART)/logs $(PART)/reports
	$$(PART_LAYOUT_ENV) $$(call LAYOUT,$(call part_script,$(2)),$(PART)/logs/$(1).log) > /dev/null \
	  || { tail -25 $(PART)/logs/$(1).log; exit 1; }
	@if $$(call LAYOUT_SDC_FAULTS,$(PART)/logs/$(1).log); then echo "constraints that match nothing"; exit 1; fi
endef

$(eval $(call part_stage,1_floorplan,floorplan,$(PART)/synth/synth.v,$(PART_SDC)))
$(eval $(call part_stage,2_scan,scan,$(PART)/1_floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call part_stage,3_pdn,pdn,$(PART)/2_scan.odb,))
$(eval $(call part_stage,4_stitch,stitch,$(PART)/3_pdn.odb,flow/common/scan_stitch.tcl))
$(eval $(call part_stage,5_place,place,$(PART)/4_stitch.odb,$(PART_SDC)))

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# From the tree on, setup is repaired at the slow corner and hold at the
# fast one, so these stages load both. The kit's RVT SIMPLE library at FF
# goes by two names, one a link to the other, so it is read once.
FAST_LIBS    := $(filter-out %_250407.lib.gz,$(call cell_libs,FF))
TYPICAL_LIBS := $(call cell_libs,TT)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

PART_CORNERS_ENV = RESULTS=$(PART) SDC=$(PART_SDC) \
                   SLOW_LIB_FILES="$(SLOW_LIBS) $(SRAM_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIBS)"

.PHONY: cts-part route-part finish-part gds-part views-part signoff-part

cts-part: $(PART)/6_cts.odb
route-part: $(PART)/7_route.odb
finish-part: $(PART)/final.odb
gds-part: $(PART)/final.gds

# $(1) stage, $(2) its script, $(3) its input, $(4) further inputs
define part_corners_stage
$(PART)/stamps/$(1): $(3) $(call part_script,$(2)) $(PART_SETTINGS) flow/common/open_corners.tcl $(PART_SDC) $(4) FORCE
	$$(call content_stamp,$$^,$$(PART_CORNERS_ENV) $$(TOOL_VERSIONS))

$(PART)/$(1).odb: $(PART)/stamps/$(1)
	@mkdir -p $(PART)/logs $(PART)/reports
	$$(PART_CORNERS_ENV) $$(call LAYOUT,$(call part_script,$(2)),$(PART)/logs/$(1).log) > /dev/null \
	  || { tail -25 $(PART)/logs/$(1).log; exit 1; }
	@if $$(call LAYOUT_SDC_FAULTS,$(PART)/logs/$(1).log); then echo "constraints that match nothing"; exit 1; fi
endef

$(eval $(call part_corners_stage,6_cts,cts,$(PART)/5_place.odb,))
$(eval $(call part_corners_stage,7_route,route,$(PART)/6_cts.odb,))
$(eval $(call part_corners_stage,final,finish,$(PART)/7_route.odb,))

# GDS: the routed DEF streamed with the cells' layouts. The SRAMs have none
# and stay empty cells, which sign-off takes as black boxes.
PART_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/final.gds: $(PART)/final.odb flow/common/merge_gds.py
	klayout -b -zz -r flow/common/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" \
	  -rd def=$(PART)/final.def -rd top=ed_part \
	  -rd cells="$(PART_CELL_GDS)" -rd empty='fake.*' \
	  -rd out=$@ > $(PART)/logs/gds.log 2>&1 \
	  || { tail -25 $(PART)/logs/gds.log; rm -f $@; exit 1; }

# Views for the top level: the abstract and one timing view a corner, each
# written in a session with that corner alone.
PART_VIEWS  := $(PART)/views
VIEW_LIBS_ss = $(SLOW_LIBS) $(SRAM_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS) $(SRAM_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS) $(SRAM_LIBS)

views-part: $(PART_VIEWS)/ed_part.lef

$(PART_VIEWS)/ed_part.lef $(foreach corner,ss tt ff,$(PART_VIEWS)/ed_part_$(corner).lib) &: \
    $(PART)/final.odb $(call part_script,views) flow/common/open.tcl $(PART_SDC)
	@mkdir -p $(PART_VIEWS) $(PART)/logs
	$(foreach corner,ss tt ff,\
	  RESULTS=$(PART) VIEWS=$(PART_VIEWS) VIEW_CORNER=$(corner) SDC=$(PART_SDC) \
	  LIB_FILES="$(VIEW_LIBS_$(corner))" \
	  $(call LAYOUT,$(call part_script,views),$(PART)/logs/views_$(corner).log) > /dev/null \
	  || { tail -25 $(PART)/logs/views_$(corner).log; exit 1; };)

# Sign-off on the routed partition, every check. SIGNOFF_FLAGS takes
# --record or --release for the run that closes the design. Sign-off's
# threads change no layout, so SIGNOFF_THREADS may exceed THREADS.
PART_SIGNOFF ?= $(BUILD)/signoff/ed_part
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)

signoff-part: $(PART)/final.gds sram-views-part
	signoff run $(PART_TOML) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(PART_SIGNOFF) $(SIGNOFF_FLAGS)

# Checks on the placed partition
check-part: $(PART)/5_place.odb
	RESULTS=$(PART) MACRO_LEFS="$(SRAM_LEFS)" $(if $(PART_OUTLINE_SETTINGS),PART_SETTINGS_FILE=$(PART_OUTLINE_SETTINGS)) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(PART)/reports/check_floorplan.txt; \
	  grep -q "^FLOORPLAN PASS" $(PART)/reports/check_floorplan.txt
	python3 scripts/cell_mix.py $(PART)/5_place.v ed_part --max-slvt 32 $(foreach lef,$(SC_LEFS),--lef $(lef)) \
	  | tee $(PART)/reports/5_place_cell_mix.txt

# Picture
picture-part: doc/img/ed_part_placed.png

doc/img/ed_part_placed.png: $(PART)/5_place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PART)/5_place.def IMAGE=$(PART)/reports/5_place.png MACRO_LEFS="$(SRAM_LEFS)" \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PART)/logs/picture.log 2>&1
	convert $(PART)/reports/5_place.png -colors 64 $@

# SRAM power views for sign-off: internal power and leakage removed, so that
# the specification's macro figures are the whole draw of each SRAM
$(PART)/lib/%.lib: $(LIB_DIR)/%.lib scripts/sram_power_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_power_view.py $< $@

.PHONY: sram-views-part
sram-views-part: $(foreach sram,$(SRAMS),$(PART)/lib/$(sram).lib)

# Equivalence of the placed netlist with the RTL. The checker wants a real
# folder with its inputs one level below.
PART_EQ      := $(PART)/eq
PART_EQ_LIBS := $(SLOW_LIBS) $(SRAM_LIBS)
export PART_EQ_JOB = $(call EQUIV_JOB,ed_part,$(PART_EQ_LIBS),clk,scan_en,3600)

equiv-part: $(PART)/5_place.odb
	rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(call WRITE_REF,ed_part,$(PART_EQ_LIBS),$(PART_EQ)/in/ref.v,$(REMOVE_PORT) scan_out $(PART_RTL)) \
	  > $(PART)/logs/eq_ref.log 2>&1
	RESULTS=$(PART) NETLIST=$(PART_EQ)/in/net.v REMOVE_PORTS=scan_out \
	  $(call LAYOUT,flow/common/equiv_netlist.tcl,$(PART)/logs/eq_netlist.log) > /dev/null
	cp -r $(PART)/synth/stages $(PART_EQ)/in/stages
	for lib in $(PART_EQ_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(PART_EQ)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(PART_EQ)/in/ ;; esac; \
	done
	printenv PART_EQ_JOB > $(PART_EQ)/job.yaml
	$(call EQUIV_CHECK,$(PART_EQ))

# Equivalence of the routed netlist with the RTL, with the job of the placed
# one. Sign-off's RTL check leaves eight of the lanes' registers to random
# runs, and this proof reaches them through the outputs and SRAM pins. Fill
# and taps hold no logic and stay in. scan_out is taken off a copy.
PART_EQ_FINAL      ?= $(PART)/eq_final
PART_FINAL_NETLIST ?= $(PART)/final.v

.PHONY: equiv-part-final
equiv-part-final: $(PART)/final.odb
	rm -rf $(PART_EQ_FINAL) && mkdir -p $(PART_EQ_FINAL)/in $(PART_EQ_FINAL)/logs
	$(call WRITE_REF,ed_part,$(PART_EQ_LIBS),$(PART_EQ_FINAL)/in/ref.v,$(REMOVE_PORT) scan_out $(PART_RTL)) \
	  > $(PART_EQ_FINAL)/logs/ref.log 2>&1
	sed -z -e 's/,\n *scan_out);/);/' -e 's/\n output \[3:0\] scan_out;/\n wire [3:0] scan_out;/' \
	  $(PART_FINAL_NETLIST) > $(PART_EQ_FINAL)/in/net.v
	@if grep -q 'output \[3:0\] scan_out' $(PART_EQ_FINAL)/in/net.v \
	    || ! grep -q '^ wire \[3:0\] scan_out;' $(PART_EQ_FINAL)/in/net.v; then \
	  echo "scan_out not taken off $(PART_FINAL_NETLIST)"; exit 1; fi
	cp -r $(PART)/synth/stages $(PART_EQ_FINAL)/in/stages
	for lib in $(PART_EQ_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(PART_EQ_FINAL)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(PART_EQ_FINAL)/in/ ;; esac; \
	done
	printenv PART_EQ_JOB > $(PART_EQ_FINAL)/job.yaml
	$(call EQUIV_CHECK,$(PART_EQ_FINAL))

# Sign-off on the placed partition, without routing
signoff-early-part: $(PART)/5_place.odb sram-views-part
	signoff run $(PART_TOML) -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/ed_part.early \
	  --early $(PART)/5_place.def

# Sign-off's function checks alone, for CI
.PHONY: signoff-function-part
signoff-function-part:
	signoff run $(PART_TOML) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/ed_part.function

# CI: synthesis and layout through placement, the floorplan check, the
# equivalence of the placed netlist and sign-off's early run. The stages
# themselves stop on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or an unconnected supply.
ci-part: place-part check-part equiv-part signoff-early-part

# ============================================================================
# Top level
# ============================================================================
# The top level's targets are kept in flow/top.mk.

-include flow/top.mk
include flow/checks.mk
include flow/docs.mk
include flow/handoff.mk
include flow/checkers.mk
include flow/formal.mk
include flow/formal_induct.mk
include flow/ref_reset.mk
include flow/ref_reset_bench.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/measure.mk
include flow/r12.mk
include flow/bench12.mk
include flow/r121.mk
include flow/r121_bench.mk
include flow/r13.mk
include flow/r13_bench.mk

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/ci.sh

# ============================================================================
# Sign-off of every level
# ============================================================================

# Every level is rebuilt to GDS and judged, the partition's views written
# and its routed netlist proved against the RTL before the top is built,
# then the project's own checks run. A failure does not stop the later
# steps. Each make runs with its own log, and no file is made by two makes
# at once.
#
# A top's sign-off reads its partition's sign-off report for the levels
# check and for the partitions' share of the die's power, so each
# partition is judged before any top that holds it.
#
# First, release 1.3's make starts, since one make alone reads its r13/,
# and two makes side by side build and judge what several later makes read:
# - r10: both 1.0 levels, the partition judged and proved, the rst_ref_n
#   ECO on the final 1.0 top and the mirror ECO of 1.1.1 on that, in this
#   folder;
# - r12: both 1.2 levels, the partition judged and proved, the rst_ref_n
#   ECO on the final 1.2 top and the 1.2.1 ECO on that, in its r12/.
#
# Then four more makes join 1.3's, one release each:
# - 1.0: the mended top, its checks and faults, and the hand-off views,
#   whose hashes are compared with run 034's;
# - 1.1.1: the mirror top and its checks, and the hand-off views, compared
#   with flat timing and with run 034's hashes;
# - 1.2: the mended top, its hand patch proved first, its checks and
#   faults, and the hand-off views, compared with flat timing and with the
#   hashes of run 034;
# - 1.2.1: its hand patch proved, its top, checks and faults, and the
#   hand-off views, compared with flat timing, with run 034's hashes and,
#   for the kept files, with 1.2's;
# - 1.3 in its r13/: both levels judged at the release bars, its checks,
#   bench and faults, and its hand-off views, compared with flat timing and
#   with 1.2's outline and pins.
#
# Five top sign-offs then share the machine: SIGNOFF_THREADS sets each
# one's cores (sign-off's threads change no layout).
#
# Sign-off refuses --record with --release, so release 1.3 is run with
# --release alone, against the rows that its development runs recorded.
SIGNOFF_LOGS   = $(BUILD)/logs/signoff
SIGNOFF_BUILDS = r10 r12
SIGNOFF_LANES  = r10 r111 r12 r121
R13_BARS       = SIGNOFF_FLAGS=--release

# $(1) stage name, $(2) its makes
define signoff_start
	for lane in $(2); do \
	  echo "signoff: $(1) $$lane, log $(SIGNOFF_LOGS)/$(1)_$$lane.log"; \
	  ( $(MAKE) --no-print-directory signoff-$(1)-$$lane > $(SIGNOFF_LOGS)/$(1)_$$lane.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$(1)_$$lane.status ) & \
	done
endef

.PHONY: signoff signoff-lane-r13 $(foreach lane,$(SIGNOFF_BUILDS),signoff-build-$(lane)) $(foreach lane,$(SIGNOFF_LANES),signoff-lane-$(lane))
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_start,lane,r13); \
	 ( $(call signoff_start,build,$(SIGNOFF_BUILDS)); wait ); \
	 $(call signoff_start,lane,$(SIGNOFF_LANES)); wait
	@status=0; for stage in $(foreach lane,$(SIGNOFF_BUILDS),build_$(lane)) $(foreach lane,$(SIGNOFF_LANES) r13,lane_$(lane)); do \
	  rc=$$(cat $(SIGNOFF_LOGS)/$$stage.status 2>/dev/null || echo missing); \
	  echo "signoff: $$stage exit $$rc"; [ "$$rc" = 0 ] || status=1; \
	done; exit $$status

signoff-build-r10:
	@status=0; \
	$(MAKE) --no-print-directory gds-part sram-views-part views-part || status=1; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory equiv-part-final || status=1; \
	$(MAKE) --no-print-directory reset-gds reset-synth || status=1; \
	$(MAKE) --no-print-directory gds-mirror synth-mirror || status=1; \
	exit $$status

signoff-build-r12:
	@status=0; \
	$(MAKE) --no-print-directory r12-gds-part r12-sram-views-part r12-views-part || status=1; \
	$(MAKE) --no-print-directory r12-signoff-part || status=1; \
	$(MAKE) --no-print-directory r12-equiv-part-final || status=1; \
	$(MAKE) --no-print-directory r12-reset-gds r12-reset-synth || status=1; \
	$(MAKE) --no-print-directory r12-r121-gds r12-r121-synth || status=1; \
	exit $$status

signoff-lane-r10:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reset || status=1; \
	$(MAKE) --no-print-directory reset-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff-hashes RELEASE=1.0 || status=1; \
	$(MAKE) --no-print-directory reset-faults || status=1; \
	exit $$status

signoff-lane-r111:
	@status=0; \
	$(MAKE) --no-print-directory signoff-mirror || status=1; \
	$(MAKE) --no-print-directory mirror-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff-timing check-handoff-hashes RELEASE=1.1.1 || status=1; \
	exit $$status

signoff-lane-r12:
	@status=0; \
	$(MAKE) --no-print-directory r12-reset-equiv-patch || status=1; \
	$(MAKE) --no-print-directory r12-signoff-reset || status=1; \
	$(MAKE) --no-print-directory r12-reset-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff-timing check-handoff-hashes RELEASE=1.2 || status=1; \
	$(MAKE) --no-print-directory r12-reset-faults || status=1; \
	exit $$status

signoff-lane-r121:
	@status=0; \
	$(MAKE) --no-print-directory r12-r121-equiv-patch || status=1; \
	$(MAKE) --no-print-directory r12-signoff-r121 || status=1; \
	$(MAKE) --no-print-directory r12-r121-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff-timing check-handoff-kept check-handoff-hashes RELEASE=1.2.1 || status=1; \
	$(MAKE) --no-print-directory r12-r121-faults || status=1; \
	exit $$status

signoff-lane-r13:
	@status=0; \
	$(MAKE) --no-print-directory r13-views-part || status=1; \
	$(MAKE) --no-print-directory r13-signoff-part $(R13_BARS) || status=1; \
	$(MAKE) --no-print-directory r13-equiv-part-final || status=1; \
	$(MAKE) --no-print-directory r13-signoff-top $(R13_BARS) || status=1; \
	$(MAKE) --no-print-directory r13-r13-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff-lef RELEASE=1.3 || status=1; \
	$(MAKE) --no-print-directory check-handoff-timing RELEASE=1.3 || status=1; \
	$(MAKE) --no-print-directory r13-r13-faults || status=1; \
	exit $$status
