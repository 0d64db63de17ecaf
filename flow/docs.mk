# ----------------------------------------------------------------------------
# docs.mk - generated tables and pictures of the documents
# ----------------------------------------------------------------------------
# Included by the root Makefile after flow/checks.mk. Every target reads a
# finished build (BUILD=...) and fails when one of its inputs is missing.
# The figures name the run given by RUN, by default the last row of
# runs/runs.csv.

DOC_GEN      ?= doc/generated
BUMP_MAP_PNG ?= doc/img/bump_map.png
EXCERPTS_OUT ?= runs/excerpts.rst
DOC_TOP_RTL  ?= rtl/allium_ed.sv
RUN          ?= $(shell tail -n 1 runs/runs.csv | cut -d, -f1)
DOC_LEFS     = $(SC_LEFS) $(SRAM_LEFS) $(PLL_LEF) $(PART_LEF)
TOP_BUMPS    ?= $(TOP)/bumps.txt
TOP_SYNTH_V  ?= $(TOP)/synth/synth.v
HALO_REPORT  ?= $(TOP)/reports/final_check_halo.txt
SCAN_LOG     ?= $(CHECKS)/scan_top/chains.log
CLOCK_REPORT ?= $(TOP)/reports/final_clock.txt

.PHONY: docs cell-report bump-map budgets excerpts integration-tables docs-faults

docs: cell-report bump-map budgets integration-tables excerpts

# ============================================================================
# Cells
# ============================================================================
cell-report:
	@mkdir -p $(DOC_GEN)
	python3 scripts/cell_report.py --part-def $(PART_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  $(foreach lef,$(DOC_LEFS),--lef $(lef)) --top-netlist $(TOP_SYNTH_V) --rtl $(DOC_TOP_RTL) \
	  --run $(RUN) --out $(DOC_GEN)/cells.rst --units $(DOC_GEN)/cells_top.rst

# ============================================================================
# Bumps, supplies, scan chains and pins
# ============================================================================
bump-map:
	@mkdir -p $(DOC_GEN) doc/img
	python3 scripts/bump_map.py --bumps $(TOP_BUMPS) --def $(TOP_FINAL_DEF) \
	  --lef $(PLL_LEF) --lef $(PART_LEF) --run $(RUN) --out $(DOC_GEN)/bumps.rst --image $(BUMP_MAP_PNG)

integration-tables:
	@mkdir -p $(DOC_GEN)
	python3 scripts/integration_tables.py --def $(TOP_FINAL_DEF) $(foreach lef,$(DOC_LEFS),--lef $(lef)) \
	  --bumps $(TOP_BUMPS) --top-signoff $(TOP_SIGNOFF) --scan-log $(SCAN_LOG) --run $(RUN) \
	  --clock-report $(CLOCK_REPORT) --pll-lef $(PLL_LEF) \
	  --supplies $(DOC_GEN)/supplies.rst --scan $(DOC_GEN)/scan_chains.rst --pins $(DOC_GEN)/pins.rst \
	  --streams $(DOC_GEN)/streams.rst --pll $(DOC_GEN)/pll_pins.rst

# ============================================================================
# Sign-off figures
# ============================================================================
budgets:
	@mkdir -p $(DOC_GEN)
	python3 scripts/budgets.py --part-signoff $(PART_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --checks $(CHECKS) --part-lef $(PART_LEF) --clock-check scripts/check_clock_tree.tcl \
	  --run $(RUN) --out $(DOC_GEN)/budgets.rst

excerpts:
	python3 scripts/signoff_excerpts.py --part-signoff $(PART_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --checks $(CHECKS) --halo $(HALO_REPORT) --run $(RUN) --build $(BUILD) --out $(EXCERPTS_OUT)

# ============================================================================
# Faults
# ============================================================================
# Each generator must fail on a missing input and on one that it can't
# classify or parse. The outputs go to the build, never to doc/.
DOC_FAULTS ?= $(BUILD)/docs_faults

# $(1) fault name, $(2) text that the failure must show, $(3) the command
define doc_failure
	@if $(3) > $(DOC_FAULTS)/$(1).log 2>&1; then echo "$(1): the generator passed on the fault"; exit 1; fi
	@grep -q -e '$(2)' $(DOC_FAULTS)/$(1).log \
	  || { tail -5 $(DOC_FAULTS)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): caught, '$(2)'"
endef

docs-faults:
	@rm -rf $(DOC_FAULTS) && mkdir -p $(DOC_FAULTS)/empty
	$(call doc_failure,cells_no_def,CELL REPORT FAIL: .*No such file,\
	  python3 scripts/cell_report.py --part-def $(DOC_FAULTS)/none.def --top-def $(TOP_FINAL_DEF) \
	  $(foreach lef,$(DOC_LEFS),--lef $(lef)) --out $(DOC_FAULTS)/cells.rst --units $(DOC_FAULTS)/units.rst)
	sed '0,/ TAPCELL_ASAP7_75t_L /s// SPARECELLx1_ASAP7_75t_L /' $(PART_FINAL_DEF) > $(DOC_FAULTS)/odd_master.def
	$(call doc_failure,cells_odd_master,CELL REPORT FAIL: master SPARECELLx1_ASAP7_75t_L,\
	  python3 scripts/cell_report.py --part-def $(DOC_FAULTS)/odd_master.def --top-def $(TOP_FINAL_DEF) \
	  $(foreach lef,$(DOC_LEFS),--lef $(lef)) --out $(DOC_FAULTS)/cells.rst --units $(DOC_FAULTS)/units.rst)
	$(call doc_failure,bumps_missing,BUMP MAP FAIL: .*No such file,\
	  python3 scripts/bump_map.py --bumps $(DOC_FAULTS)/none.txt --def $(TOP_FINAL_DEF) --lef $(PLL_LEF) \
	  --lef $(PART_LEF) --out $(DOC_FAULTS)/bumps.rst --image $(DOC_FAULTS)/bumps.png)
	{ cat $(TOP_BUMPS); echo "VDD M9 10.0"; } > $(DOC_FAULTS)/short_line.txt
	$(call doc_failure,bumps_short_line,BUMP MAP FAIL: .*unparsed line,\
	  python3 scripts/bump_map.py --bumps $(DOC_FAULTS)/short_line.txt --def $(TOP_FINAL_DEF) --lef $(PLL_LEF) \
	  --lef $(PART_LEF) --out $(DOC_FAULTS)/bumps.rst --image $(DOC_FAULTS)/bumps.png)
	awk 'NR == 1 { $$3 = $$3 + 1 } { print }' $(TOP_BUMPS) > $(DOC_FAULTS)/off_pin.txt
	$(call doc_failure,bumps_off_pin,BUMP MAP FAIL: .*has no pin of its net,\
	  python3 scripts/bump_map.py --bumps $(DOC_FAULTS)/off_pin.txt --def $(TOP_FINAL_DEF) --lef $(PLL_LEF) \
	  --lef $(PART_LEF) --out $(DOC_FAULTS)/bumps.rst --image $(DOC_FAULTS)/bumps.png)
	$(call doc_failure,budgets_no_report,BUDGETS FAIL: .*report.json,\
	  python3 scripts/budgets.py --part-signoff $(DOC_FAULTS)/empty --top-signoff $(TOP_SIGNOFF) \
	  --checks $(CHECKS) --part-lef $(PART_LEF) --clock-check scripts/check_clock_tree.tcl --out $(DOC_FAULTS)/budgets.rst)
	$(call doc_failure,excerpts_no_checks,EXCERPTS FAIL: .*flat_func_SS_setup.log,\
	  python3 scripts/signoff_excerpts.py --part-signoff $(PART_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --checks $(DOC_FAULTS)/empty --halo $(HALO_REPORT) --out $(DOC_FAULTS)/excerpts.rst)
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['ir']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(TOP_REPORT) $(DOC_FAULTS)/empty/report.json
	$(call doc_failure,excerpts_no_ir,EXCERPTS FAIL: the report of allium_ed has no IR check,\
	  python3 scripts/signoff_excerpts.py --part-signoff $(PART_SIGNOFF) --top-signoff $(DOC_FAULTS)/empty \
	  --checks $(CHECKS) --halo $(HALO_REPORT) --out $(DOC_FAULTS)/excerpts.rst)
	$(call doc_failure,tables_no_scan,INTEGRATION TABLES FAIL: .*No such file,\
	  python3 scripts/integration_tables.py --def $(TOP_FINAL_DEF) $(foreach lef,$(DOC_LEFS),--lef $(lef)) \
	  --bumps $(TOP_BUMPS) --top-signoff $(TOP_SIGNOFF) --scan-log $(DOC_FAULTS)/none.log \
	  --clock-report $(CLOCK_REPORT) --pll-lef $(PLL_LEF) --supplies $(DOC_FAULTS)/s.rst --scan $(DOC_FAULTS)/c.rst \
	  --pins $(DOC_FAULTS)/p.rst --streams $(DOC_FAULTS)/t.rst --pll $(DOC_FAULTS)/l.rst)
