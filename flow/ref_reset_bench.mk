# ----------------------------------------------------------------------------
# ref_reset_bench.mk - rst_ref_n bench fault of releases 1.0 to 1.2.1
# ----------------------------------------------------------------------------

# ============================================================================
# Faults
# ============================================================================
# REF_RESET_SRC names the patched copy of a mended release (rtl/, tb/ and
# its design file), and REF_RESET_FAULTS the folder of the fault's runs.
#   ref_reset_clear an RTL copy whose core reset clear leaves out rst_ref_n,
#                   as the frozen sources of 1.0 to 1.2.1 have it. The two
#                   rst_ref_n tests must fail in both simulators.
# The copy must hold the mended clear exactly once, so that a copy without
# the RTL patch cannot pass for one with it.
REF_RESET_SRC      ?=
REF_RESET_FAULTS   ?= $(BUILD)/checks_ref_reset/faults
REF_RESET_JSON      = $(REF_RESET_SRC)/design.json
REF_RESET_COPY      = $(REF_RESET_FAULTS)/ref_reset_clear
REF_RESET_MENDED   := core_clear_n = rst_core_n & rst_ref_n & (pll_lock | test_mode)
REF_RESET_FROZEN   := core_clear_n = rst_core_n & (pll_lock | test_mode)
REF_RESET_RUN      := +test=reset_ref_ports
REF_RESET_TEST_RUN := +test=reset_ref_test_mode

# RTL of the fault's copy, with the behavioural models in place of the PLL
ref_reset_rtl = $$( { ls $(REF_RESET_COPY)/rtl/ed_pkg.sv; \
                      ls $(REF_RESET_COPY)/rtl/*.sv | grep -v -e '/ed_pkg.sv$$' -e '/ed_pll.sv$$'; \
                      ls models/*.sv; } | tr '\n' ' ')

# $(1) verilator or fourstate, $(2) run. Both runs share one build, so only
# the run's own log is shown.
ref_reset_run = ( DESIGN_FILE=$(REF_RESET_JSON) BUILD_DIR=$(REF_RESET_COPY)/bench THREADS=$(THREADS) \
                  RTL_FILES="$(ref_reset_rtl)" tests/run_bench.sh $(1) "$(2)"; status=$$?; \
                  cat $(REF_RESET_COPY)/bench/$(1)/run.$$(echo '$(2)' | sed -e 's/^+//' -e 's/ +/,/g').log; \
                  exit $$status )

.PHONY: fault-bench-ref-reset
fault-bench-ref-reset: FAULTS := $(REF_RESET_FAULTS)
fault-bench-ref-reset:
	@for file in $(REF_RESET_JSON) $(REF_RESET_SRC)/rtl/ed_clk_rst.sv $(REF_RESET_SRC)/tb/allium_ed_tb.sv; do \
	  [ -f $$file ] || { echo "fault-bench-ref-reset: no $$file, REF_RESET_SRC must name a patched copy"; exit 1; }; \
	done
	rm -rf $(REF_RESET_COPY) && mkdir -p $(REF_RESET_COPY)

	cp -r $(REF_RESET_SRC)/rtl $(REF_RESET_COPY)/rtl
	sed -i 's/$(REF_RESET_MENDED)/$(subst &,\&,$(REF_RESET_FROZEN))/' $(REF_RESET_COPY)/rtl/ed_clk_rst.sv
	@[ "$$(grep -cF '$(REF_RESET_MENDED)' $(REF_RESET_SRC)/rtl/ed_clk_rst.sv)" = 1 ] \
	  && [ "$$(grep -cF '$(REF_RESET_FROZEN)' $(REF_RESET_COPY)/rtl/ed_clk_rst.sv)" = 1 ] \
	  && ! grep -qF '$(REF_RESET_MENDED)' $(REF_RESET_COPY)/rtl/ed_clk_rst.sv \
	  || { echo "fault-bench-ref-reset: the core reset clear with rst_ref_n was not found in ed_clk_rst.sv"; exit 1; }

	$(call expect_failure,ref_reset_ports_verilator,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call ref_reset_run,verilator,$(REF_RESET_RUN)))
	$(call expect_failure,ref_reset_test_mode_verilator,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call ref_reset_run,verilator,$(REF_RESET_TEST_RUN)))
	$(call expect_failure,ref_reset_ports_fourstate,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call ref_reset_run,fourstate,$(REF_RESET_RUN)))
	$(call expect_failure,ref_reset_test_mode_fourstate,ERROR .*after 1 ns of rst_ref_n low,\
	  $(call ref_reset_run,fourstate,$(REF_RESET_TEST_RUN)))
