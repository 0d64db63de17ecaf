# ----------------------------------------------------------------------------
# measure.mk - power by cell class and hold gap of a build
# ----------------------------------------------------------------------------

MEASURE ?= $(BUILD)/measure

.PHONY: power-classes fault-power-classes hold-gap hold-gap-estimate hold-gap-flat hold-gap-report fault-hold-gap

# ============================================================================
# Power by cell class
# ============================================================================
POWER_LEVELS := ed_part allium_ed allium_ed_mirror
signoff_of    = $(BUILD)/signoff/$(1)

POWER_LIBS   = $(TYPICAL_LIBS) $(SRAM_LIBS) views/ed_pll_tt.lib $(TOP_PART_VIEWS)/ed_part_tt.lib

power_classes = python3 scripts/power_classes.py --power $(call signoff_of,$(1))/power/instances.tsv \
                  --netlist $(call signoff_of,$(1))/layout/final.v --report $(call signoff_of,$(1))/report.json \
                  $(foreach lib,$(POWER_LIBS),--lib $(lib))

power-classes:
	@mkdir -p $(MEASURE)
	$(foreach level,$(POWER_LEVELS),\
	  $(call power_classes,$(level)) > $(MEASURE)/power_classes_$(level).txt \
	  || { cat $(MEASURE)/power_classes_$(level).txt; exit 1; };)
	@cat $(foreach level,$(POWER_LEVELS),$(MEASURE)/power_classes_$(level).txt)

# a row of the partition's power table cut short
fault-power-classes:
	@mkdir -p $(MEASURE)/faults
	sed '1000s/\t[^\t]*$$//' $(call signoff_of,ed_part)/power/instances.tsv > $(MEASURE)/faults/short_row.tsv
	@if python3 scripts/power_classes.py --power $(MEASURE)/faults/short_row.tsv \
	      --netlist $(call signoff_of,ed_part)/layout/final.v $(foreach lib,$(POWER_LIBS),--lib $(lib)) \
	      > $(MEASURE)/faults/short_row.log 2>&1; then \
	  echo "short_row: the table was read"; exit 1; fi
	@grep -m1 -e 'POWER CLASSES FAIL: .*line 1000' $(MEASURE)/faults/short_row.log > /dev/null \
	  || { tail -5 $(MEASURE)/faults/short_row.log; echo "short_row: failed without the line"; exit 1; }
	@echo "short_row: caught, 'POWER CLASSES FAIL'"

# ============================================================================
# Hold gap
# ============================================================================
# The repair's own estimate, from each level's database after the last hold
# repair, in both modes. The top's route stage repairs with the scan paths
# timed, so its functional estimate does too.
HOLD_MODES   := func shift
HOLD_CORNERS := FF TT
HOLD_TOPS    := allium_ed allium_ed_mirror
HOLD_REPAIR_MARGIN := 10

HOLD_PART_ENV = HOLD_DATABASE=$(PART)/7_groute.odb \
                SLOW_LIB_FILES="$(SLOW_LIBS) $(SRAM_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIBS)" \
                TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(SRAM_LIBS)"
HOLD_TOP_ENV  = HOLD_DATABASE=$(TOP)/7_groute.odb HOLD_SCAN_TIMED=$(if $(filter func,$(1)),1,0) \
                SLOW_LIB_FILES="$(SLOW_LIBS) $(PLL_LIB_SS) $(PART_LIB_SS)" \
                FAST_LIB_FILES="$(FAST_LIBS) $(PLL_LIB_FF) $(PART_LIB_FF)" \
                TYPICAL_LIB_FILES="$(TYPICAL_LIBS) views/ed_pll_tt.lib $(TOP_PART_VIEWS)/ed_part_tt.lib"

# $(1) level, $(2) mode, $(3) environment
hold_estimate = HOLD_SOURCE=estimate HOLD_SDC=constraints/$(1)_$(2).sdc HOLD_OUT=$(MEASURE)/hold/estimate_$(1)_$(2).tsv \
                  $(3) $(call LAYOUT,scripts/hold_gap.tcl,$(MEASURE)/hold/estimate_$(1)_$(2).log) > /dev/null \
                || { tail -20 $(MEASURE)/hold/estimate_$(1)_$(2).log; exit 1; };

hold-gap-estimate:
	@mkdir -p $(MEASURE)/hold
	$(foreach mode,$(HOLD_MODES),\
	  $(call hold_estimate,ed_part,$(mode),$(HOLD_PART_ENV)) \
	  $(call hold_estimate,allium_ed,$(mode),$(call HOLD_TOP_ENV,$(mode))))

# Flat timing of the whole die, each top with the partition, at FF and TT.
# $(1) top, $(2) mode, $(3) corner
hold_flat = $(call FLAT_ENV,$(3)) FLAT_TOP_NETLIST=$(call signoff_of,$(1))/layout/final.v \
              FLAT_TOP_SPEF=$(call signoff_of,$(1))/parasitics/$(3).spef \
              HOLD_SOURCE=flat HOLD_CORNER=$(3) HOLD_SDC=constraints/allium_ed_$(2).sdc \
              HOLD_OUT=$(MEASURE)/hold/flat_$(1)_$(2)_$(3).tsv \
              $(FLAT_STA) scripts/hold_gap.tcl > $(MEASURE)/hold/flat_$(1)_$(2)_$(3).log 2>&1 \
            || { tail -20 $(MEASURE)/hold/flat_$(1)_$(2)_$(3).log; exit 1; };

hold-gap-flat:
	@mkdir -p $(MEASURE)/hold
	$(foreach top,$(HOLD_TOPS),$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),\
	  $(call hold_flat,$(top),$(mode),$(corner)))))

hold_report = python3 scripts/hold_gap.py --hold $(MEASURE)/hold --signoff $(BUILD)/signoff \
                --top-netlist $(call signoff_of,allium_ed)/layout/final.v --margin $(HOLD_REPAIR_MARGIN) \
                > $(MEASURE)/hold_gap.txt || { cat $(MEASURE)/hold_gap.txt; exit 1; }

hold-gap: hold-gap-estimate hold-gap-flat
	$(hold_report)
	@cat $(MEASURE)/hold_gap.txt

# the tables of the sessions above, without running them again
hold-gap-report:
	$(hold_report)
	@cat $(MEASURE)/hold_gap.txt

# the estimate's table of the partition in func mode cut after 100 rows
fault-hold-gap:
	@mkdir -p $(MEASURE)/faults/hold
	cp $(MEASURE)/hold/*.tsv $(MEASURE)/faults/hold/
	head -100 $(MEASURE)/hold/estimate_ed_part_func.tsv | cut -f1-5 > $(MEASURE)/faults/hold/estimate_ed_part_func.tsv
	@if python3 scripts/hold_gap.py --hold $(MEASURE)/faults/hold --signoff $(BUILD)/signoff \
	      --top-netlist $(call signoff_of,allium_ed)/layout/final.v > $(MEASURE)/faults/short_table.log 2>&1; then \
	  echo "short_table: the tables were read"; exit 1; fi
	@grep -m1 -e 'HOLD GAP FAIL: .*line 1: 5 fields' $(MEASURE)/faults/short_table.log > /dev/null \
	  || { tail -5 $(MEASURE)/faults/short_table.log; echo "short_table: failed without the line"; exit 1; }
	@echo "short_table: caught, 'HOLD GAP FAIL'"
