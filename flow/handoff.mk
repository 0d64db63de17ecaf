# ----------------------------------------------------------------------------
# handoff.mk - hand-off views of a release for chip integration
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/checks.mk. The hand-off is made
# from the signed-off layouts as they stand. No target here depends on a
# layout stage, since a rebuilt layout would not be the one that sign-off
# judged, so a missing input stops the hand-off instead.

# ============================================================================
# Releases
# ============================================================================
# RELEASE picks the top's layout folder, its sign-off run and checks, its
# constraints and the hand-off folder. Releases 1.0 to 1.2.1 are handed off
# with rst_ref_n in the core reset clear. Release 1.0 is the ECO of
# flow/ref_reset.mk on the final 1.0 top, and 1.1.1 the mirror ECO on that
# top, with the partitions and the PLL of 1.0. Release 1.1, whose ECO
# reversed the codes at the code buffers, builds from its own commit.
# Release 1.2 is handed off by the release 1.2 make (flow/r12.mk), whose
# build folder is the r12/ of this one: the same ECO on the final 1.2 top,
# on a spare. Release 1.2.1 is the interlock ECO on that top, with the
# partitions and the PLL of 1.2, and is handed off by the same make.
# Release 1.3 is handed off by the release 1.3 make (flow/r13.mk), in the
# r13/ of this build folder, with its own partition, top and constraints.
RELEASE ?= 1.3

release_layout_1.0  = $(RESET)
release_signoff_1.0 = $(RESET_SIGNOFF)
release_checks_1.0  = $(RESET_CHECK_DIR)/*.log $(RESET_CHECK_DIR)/*.txt
release_gds_1.0     = reset-gds (flow/top/merge_gds.py)
release_folder_1.0  = $(BUILD)/handoff

release_layout_1.1.1  = $(MIRROR)
release_signoff_1.1.1 = $(MIRROR_SIGNOFF)
release_checks_1.1.1  = $(MIRROR_CHECKS)/*.log $(MIRROR_CHECKS)/*.txt
release_gds_1.1.1     = gds-mirror (flow/top/merge_gds.py)
release_folder_1.1.1  = $(BUILD)/handoff_1.1.1

release_layout_1.2  = $(RESET)
release_signoff_1.2 = $(RESET_SIGNOFF)
release_checks_1.2  = $(RESET_CHECK_DIR)/*.log $(RESET_CHECK_DIR)/*.txt $(RESET)/reports/masks.txt
release_gds_1.2     = reset-gds, release 1.2 (flow/top/merge_gds.py)
release_folder_1.2  = $(BUILD)/handoff_1.2

release_layout_1.2.1  = $(R121)
release_signoff_1.2.1 = $(R121_SIGNOFF)
release_checks_1.2.1  = $(R121_CHECK_DIR)/*.log $(R121_CHECK_DIR)/*.txt $(R121)/reports/masks.txt
release_gds_1.2.1     = r121-gds (flow/top/merge_gds.py)
release_folder_1.2.1  = $(BUILD)/handoff_1.2.1

release_layout_1.3  = $(TOP)
release_signoff_1.3 = $(TOP_SIGNOFF)
release_checks_1.3  = $(CHECKS)/*.log $(CHECKS)/*.txt $(TOP)/reports/final_check_halo.txt
release_gds_1.3     = gds-top, release 1.3 (flow/top/merge_gds.py)
release_folder_1.3  = $(BUILD)/handoff_1.3

# constraints of the top
$(foreach release,1.0 1.1.1 1.2 1.2.1,$(eval release_sdc_$(release) = $$(RESET_FUNC_SDC))\
  $(eval release_shift_sdc_$(release) = $$(RESET_SHIFT_SDC)))
release_sdc_1.3       = $(TOP_SDC)
release_shift_sdc_1.3 = $(TOP_SHIFT_SDC)

ifeq ($(release_folder_$(RELEASE)),)
$(error RELEASE=$(RELEASE): the hand-off knows releases 1.0, 1.1.1, 1.2, 1.2.1 and 1.3)
endif

# The views of each release keep the hashes of their record.
release_hashes_1.0   = runs/034_handoff_1.0.sha256
release_hashes_1.1.1 = runs/034_handoff_1.1.1.sha256
release_hashes_1.2   = runs/034_handoff_1.2.sha256
release_hashes_1.2.1 = runs/034_handoff_1.2.1.sha256

# From the root make, the targets of releases 1.2 and 1.2.1 run in the
# release 1.2 make, and those of 1.3 in the release 1.3 make.
ifneq ($(filter 1.2 1.2.1,$(RELEASE)),)
ifeq ($(R12_MAKE),)
HANDOFF_DELEGATED := 1
HANDOFF_VARS       = $(R12_VARS)
endif
endif
ifeq ($(RELEASE),1.3)
ifeq ($(R13_MAKE),)
HANDOFF_DELEGATED := 1
HANDOFF_VARS       = $(R13_VARS)
endif
endif

HANDOFF_LAYOUT        ?= $(release_layout_$(RELEASE))
HANDOFF_SIGNOFF       ?= $(release_signoff_$(RELEASE))
HANDOFF_CHECK_REPORTS ?= $(release_checks_$(RELEASE))
HANDOFF_GDS_STAGE     ?= $(release_gds_$(RELEASE))
HANDOFF_SDC           ?= $(release_sdc_$(RELEASE))
HANDOFF_SHIFT_SDC     ?= $(release_shift_sdc_$(RELEASE))

HANDOFF         := $(release_folder_$(RELEASE))
HANDOFF_WORK    := $(HANDOFF)_work
HANDOFF_CORNERS := ss tt ff

# corner names as sign-off and the reports write them
corner_name_ss  := SS
corner_name_tt  := TT
corner_name_ff  := FF

# The top's core clock starts at the PLL's output pin. In the top's timing
# views a model pin of this name stands for it, and the chip creates the
# core clock there.
PLL_CLOCK_PIN   := u_pll/CLK_OUT
VIEW_CLOCK_PIN  := clk_core_pll

# ============================================================================
# Inputs
# ============================================================================
PART_SPEFS      := $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/ed_part_$(corner).spef)
PART_VIEW_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/ed_part_$(corner).lib)

HANDOFF_INPUTS   = $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds \
                   $(PART)/final.odb $(PART)/final.def $(PART)/final.gds \
                   $(PART_VIEWS)/ed_part.lef $(PART_VIEW_LIBS) $(PART_SPEFS) \
                   $(PLL_LEF) $(PLL_LIBS) $(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC) $(PART_SDC) constraints/ed_part_shift.sdc \
                   $(HANDOFF_SIGNOFF)/report.json $(PART_SIGNOFF)/report.json

# The top's views of one corner see the partitions and the PLL through
# their views of that corner.
TOP_VIEW_LIBS_ss = $(SLOW_LIBS)    views/ed_pll_ss.lib $(PART_VIEWS)/ed_part_ss.lib
TOP_VIEW_LIBS_tt = $(TYPICAL_LIBS) views/ed_pll_tt.lib $(PART_VIEWS)/ed_part_tt.lib
TOP_VIEW_LIBS_ff = $(FAST_LIBS)    views/ed_pll_ff.lib $(PART_VIEWS)/ed_part_ff.lib

# ============================================================================
# Manifest entries: file|stage|made from|sign-off run[|signed-off input]
# ============================================================================
TOP_VIEWS_STAGE  = views of the top, $(corner_name_$(1)) session (flow/handoff/views.tcl)
NETLIST_STAGE    = netlist without physical cells (flow/handoff/netlist.tcl)

HANDOFF_ENTRIES  = --entry "allium_ed.gds|$(HANDOFF_GDS_STAGE)|$(HANDOFF_LAYOUT)/final.gds|top" \
                   --entry "allium_ed.lef|$(call TOP_VIEWS_STAGE,tt)|$(HANDOFF_LAYOUT)/final.odb|top|$(HANDOFF_LAYOUT)/final.def" \
                   $(foreach corner,$(HANDOFF_CORNERS), \
                     --entry "allium_ed_$(corner).lib|$(call TOP_VIEWS_STAGE,$(corner))|$(HANDOFF_LAYOUT)/final.odb|top|$(HANDOFF_LAYOUT)/final.def" \
                     --entry "allium_ed_$(corner).spef|$(call TOP_VIEWS_STAGE,$(corner))|$(HANDOFF_LAYOUT)/final.odb|top|$(HANDOFF_LAYOUT)/final.def") \
                   --entry "allium_ed.v|$(NETLIST_STAGE)|$(HANDOFF_LAYOUT)/final.odb|top|$(HANDOFF_LAYOUT)/final.def" \
                   --entry "allium_ed_func.sdc|constraints|$(HANDOFF_SDC)|top" \
                   --entry "allium_ed_shift.sdc|constraints|$(HANDOFF_SHIFT_SDC)|top" \
                   --entry "ed_part.gds|gds-part (flow/common/merge_gds.py)|$(PART)/final.gds|part" \
                   --entry "ed_part.lef|views-part, TT session (flow/part/views.tcl)|$(PART_VIEWS)/ed_part.lef|top" \
                   $(foreach corner,$(HANDOFF_CORNERS), \
                     --entry "ed_part_$(corner).lib|views-part, $(corner_name_$(corner)) session (flow/part/views.tcl)|$(PART_VIEWS)/ed_part_$(corner).lib|top" \
                     --entry "ed_part_$(corner).spef|views-part, $(corner_name_$(corner)) session (flow/part/views.tcl)|$(PART_VIEWS)/ed_part_$(corner).spef|part|$(PART)/final.def") \
                   --entry "ed_part.v|$(NETLIST_STAGE)|$(PART)/final.odb|part|$(PART)/final.def" \
                   --entry "ed_part_func.sdc|constraints|$(PART_SDC)|part" \
                   --entry "ed_part_shift.sdc|constraints|constraints/ed_part_shift.sdc|part" \
                   --entry "ed_pll.lef|pll-views (scripts/make_pll_views.py)|$(PLL_LEF)|top" \
                   $(foreach corner,$(HANDOFF_CORNERS), \
                     --entry "ed_pll_$(corner).lib|pll-views (scripts/make_pll_views.py)|views/ed_pll_$(corner).lib|top")

# ============================================================================
# Hand-off
# ============================================================================
.PHONY: handoff

signoff_of_ed_part   = $(PART_SIGNOFF)
signoff_of_allium_ed = $(HANDOFF_SIGNOFF)

HANDOFF_GDS_CHECK = klayout -b -zz -r scripts/check_handoff_gds.py -rd top=allium_ed \
                    -rd blocks="ed_part=4=$(HANDOFF)/ed_part.gds" -rd placeholders="ed_pll=1"

ifdef HANDOFF_DELEGATED
handoff check-handoff-timing check-handoff-timing-fault check-handoff-gds-fault check-handoff-hashes \
check-handoff-kept check-handoff-kept-fault check-handoff-lef check-handoff-lef-fault:
	$(MAKE) --no-print-directory $(HANDOFF_VARS) RELEASE=$(RELEASE) $@
else
handoff:
	@missing=$$(for file in $(HANDOFF_INPUTS); do [ -f $$file ] || echo $$file; done); \
	 if [ -n "$$missing" ]; then echo "handoff: FAIL, missing" $$missing; exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
# top: abstract, timing views and parasitics, one session a corner
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "views of the top, $(corner_name_$(corner)) session: $(HANDOFF_WORK)/views_$(corner).log"; \
	  RESULTS=$(HANDOFF_LAYOUT) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) VIEW_CORNER=$(corner) SDC=$(HANDOFF_SDC) \
	  PLL_CLOCK_PIN=$(PLL_CLOCK_PIN) VIEW_CLOCK_PIN=$(VIEW_CLOCK_PIN) LIB_FILES="$(TOP_VIEW_LIBS_$(corner))" \
	  $(call LAYOUT,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_$(corner).log) > /dev/null \
	  || { tail -25 $(HANDOFF_WORK)/views_$(corner).log; exit 1; }; \
	  if $(call LAYOUT_SDC_FAULTS,$(HANDOFF_WORK)/views_$(corner).log); then echo "constraints that match nothing"; exit 1; fi;)
# netlists of both levels
	RESULTS=$(HANDOFF_LAYOUT) NETLIST=$(HANDOFF)/allium_ed.v \
	  $(call LAYOUT,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_top.log) > /dev/null \
	  || { tail -25 $(HANDOFF_WORK)/netlist_top.log; exit 1; }
	RESULTS=$(PART) NETLIST=$(HANDOFF)/ed_part.v \
	  $(call LAYOUT,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_part.log) > /dev/null \
	  || { tail -25 $(HANDOFF_WORK)/netlist_part.log; exit 1; }
# layouts, the partition's views and the PLL's, and the constraints
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF)/allium_ed.gds
	cp $(PART)/final.gds $(HANDOFF)/ed_part.gds
	cp $(PART_VIEWS)/ed_part.lef $(PART_VIEW_LIBS) $(PART_SPEFS) $(HANDOFF)/
	cp $(PLL_LEF) $(PLL_LIBS) $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/allium_ed_func.sdc
	cp $(HANDOFF_SHIFT_SDC) $(HANDOFF)/allium_ed_shift.sdc
	cp $(PART_SDC) constraints/ed_part_shift.sdc $(HANDOFF)/
# sign-off reports of both levels and the project's flat checks
	$(foreach level,ed_part allium_ed,\
	  mkdir -p $(HANDOFF)/reports/$(level)/ir && \
	  cp $(signoff_of_$(level))/report.json $(HANDOFF)/reports/$(level)/ && \
	  cp -rL $(signoff_of_$(level))/timing $(HANDOFF)/reports/$(level)/ && \
	  cp $(signoff_of_$(level))/ir/*.log $(HANDOFF)/reports/$(level)/ir/ &&) true
	mkdir -p $(HANDOFF)/reports/checks
	cp $(HANDOFF_CHECK_REPORTS) $(HANDOFF)/reports/checks/
# the top's GDS holds the four partitions and the PLL's placeholder
	$(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF)/allium_ed.gds > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	cat $(HANDOFF_WORK)/gds.log
# manifest
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --build $(BUILD) --release $(RELEASE) \
	  --run top=$(HANDOFF_SIGNOFF) --run part=$(PART_SIGNOFF) --reports reports \
	  $(HANDOFF_ENTRIES)

# The views of a release handed off before keep the hashes of its record.
.PHONY: check-handoff-hashes
check-handoff-hashes:
	@if [ -z "$(release_hashes_$(RELEASE))" ]; then echo "HANDOFF HASHES FAIL: release $(RELEASE) has no recorded hashes"; exit 1; fi
	python3 scripts/handoff_hashes.py check $(HANDOFF)/MANIFEST.txt $(release_hashes_$(RELEASE))

# Release 1.2.1 changes the top's layout, netlist, timing views and
# parasitics. Its abstract, its constraints and every view of the partition
# and the PLL must keep the hashes of release 1.2.
HANDOFF_CHANGED := allium_ed.gds allium_ed.v $(foreach corner,$(HANDOFF_CORNERS),allium_ed_$(corner).lib allium_ed_$(corner).spef)

# $(1) hand-off folder
define handoff_kept
	@kept=0; differ=0; \
	for name in $$(awk '!/^#/ && NF == 2 {print $$2}' $(release_hashes_1.2)); do \
	  case " $(HANDOFF_CHANGED) " in *" $$name "*) continue ;; esac; \
	  want=$$(awk -v name=$$name '$$2 == name {print $$1}' $(release_hashes_1.2)); \
	  have=$$(sha256sum $(1)/$$name 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$want" = "$$have" ]; then kept=$$((kept + 1)); else echo "differs: $$name"; differ=$$((differ + 1)); fi; \
	done; \
	if [ $$differ -ne 0 ] || [ $$kept -eq 0 ]; then \
	  echo "HANDOFF KEPT FAIL: $$differ files differ from release 1.2, $$kept kept"; exit 1; fi; \
	echo "HANDOFF KEPT PASS: $$kept files as in release 1.2, allium_ed.lef among them"
endef

.PHONY: check-handoff-kept check-handoff-kept-fault
check-handoff-kept:
	@[ -f $(HANDOFF)/allium_ed.lef ] || { echo "HANDOFF KEPT FAIL: no $(HANDOFF)/allium_ed.lef"; exit 1; }
	$(call handoff_kept,$(HANDOFF))

# The abstract with one more line must be refused
check-handoff-kept-fault:
	@mkdir -p $(FAULTS)
	rm -rf $(FAULTS)/kept && cp -r $(HANDOFF) $(FAULTS)/kept
	echo "# planted" >> $(FAULTS)/kept/allium_ed.lef
	$(call expect_failure,kept_lef,differs: allium_ed.lef,( $(call handoff_kept,$(FAULTS)/kept) ))

# Release 1.3 keeps 1.2's outline: the top abstract's size and every pin,
# in order, as in 1.2's hand-off of run 025.
LEF_PINS_REFERENCE := runs/025_allium_ed_lef_pins.txt

.PHONY: check-handoff-lef check-handoff-lef-fault
check-handoff-lef:
	python3 scripts/lef_pins.py check $(HANDOFF)/allium_ed.lef allium_ed $(LEF_PINS_REFERENCE)

# one pin shape moved by one track must be refused
check-handoff-lef-fault:
	@mkdir -p $(FAULTS)
	awk '/^  PIN s_axis_l_tdata\[0\]$$/ {pin = 1} pin && /RECT/ && !done {$$2 = sprintf("%.3f", $$2 + 0.024); done = 1} {print}' \
	  $(HANDOFF)/allium_ed.lef > $(FAULTS)/moved_pin.lef
	$(call expect_failure,moved_pin,LEF PINS FAIL: .*s_axis_l_tdata\[0\],\
	  python3 scripts/lef_pins.py check $(FAULTS)/moved_pin.lef allium_ed $(LEF_PINS_REFERENCE))

# The check of the GDS must fail on a top without the PLL's placeholder.
.PHONY: check-handoff-gds-fault
check-handoff-gds-fault:
	@mkdir -p $(FAULTS)
	$(call expect_failure,no_placeholder,ed_pll placed 0 times,\
	  $(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF)/allium_ed.gds -rd plant=ed_pll)

# ============================================================================
# Timing of the stream ports: the top's views against flat timing
# ============================================================================
# Flat timing credits the clock path that clk_core_out shares with the
# port registers (CRPR), which a view can't hold, so each view is compared
# with flat timing without that credit, and the credit is reported. The
# views come from the layout tool's timer and extraction, flat timing from
# sign-off's parasitics in the static timer: on the routed run the two
# differ by up to 15.3 ps at SS (extraction on the egress outputs, the
# timers' early delays through AO32 cells on ingress hold), so 20 ps leaves
# 5 ps for the next layout.
HANDOFF_TIMING   := $(HANDOFF_WORK)/timing
VIEW_TOLERANCE   := 20
CHECK_LIBS_TT    ?= $(TYPICAL_LIBS) $(SRAM_LIBS) views/ed_pll_tt.lib

# flat timing of the release's own top
check-handoff-timing check-handoff-timing-fault: TOP_FINAL_V  = $(HANDOFF_SIGNOFF)/layout/final.v
check-handoff-timing check-handoff-timing-fault: TOP_SPEF_DIR = $(HANDOFF_SIGNOFF)/parasitics

# Each session writes the figures of one side. One that stops leaves its
# file without an END line, which the comparison refuses.
# $(1) corner, $(2) the view, $(3) work folder
port_timing = \
	PORT_SIDE=model PORT_PARAMETERS=$(3)/parameters.tcl PORT_WRAPPER=$(3)/wrapper.v \
	  PORT_LIBS="$(CHECK_LIBS_$(corner_name_$(1)))" PORT_MODEL=$(2) \
	  $(FLAT_STA) scripts/handoff_port_timing.tcl > $(3)/model_$(1).txt 2>&1; \
	$(call FLAT_ENV,$(corner_name_$(1))) PORT_SIDE=flat PORT_PARAMETERS=$(3)/parameters.tcl \
	  PORT_SDC=$(3)/flat.sdc \
	  $(FLAT_STA) scripts/handoff_port_timing.tcl > $(3)/flat_$(1).txt 2>&1;

# $(1) work folder
handoff_timing_prepare = \
	rm -rf $(1) && mkdir -p $(1) && \
	python3 scripts/check_handoff_timing.py prepare --sdc $(HANDOFF_SDC) --netlist $(HANDOFF)/allium_ed.v \
	  --work $(1) --clock-pin $(VIEW_CLOCK_PIN)

# $(1) corners, $(2) work folder
handoff_timing_compare = \
	python3 scripts/check_handoff_timing.py compare --work $(2) --corners $(1) --tolerance $(VIEW_TOLERANCE)

.PHONY: check-handoff-timing check-handoff-timing-fault

check-handoff-timing:
	$(call handoff_timing_prepare,$(HANDOFF_TIMING))
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call port_timing,$(corner),$(HANDOFF)/allium_ed_$(corner).lib,$(HANDOFF_TIMING)))
	$(call handoff_timing_compare,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)) | tee $(HANDOFF_WORK)/check_timing.txt

# The typical view with the left eye's data setup made 50 ps smaller, which
# the check must refuse
HANDOFF_FAULT := $(FAULTS)/setup_short

check-handoff-timing-fault:
	$(call handoff_timing_prepare,$(HANDOFF_FAULT))
	python3 scripts/check_handoff_timing.py plant --liberty $(HANDOFF)/allium_ed_tt.lib \
	  --out $(HANDOFF_FAULT)/allium_ed_tt.lib --pins 's_axis_l_t*' --shift -50
	$(call port_timing,tt,$(HANDOFF_FAULT)/allium_ed_tt.lib,$(HANDOFF_FAULT))
	$(call expect_failure,setup_short,HANDOFF TIMING FAIL: .*tt s_axis_l data setup,\
	  $(call handoff_timing_compare,tt,$(HANDOFF_FAULT)))
	@grep -E "s_axis_l data|HANDOFF TIMING" $(FAULTS)/setup_short.log
endif
