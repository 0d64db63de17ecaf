# ----------------------------------------------------------------------------
# synth.tcl - synthesis of one level for the layout flow
# ----------------------------------------------------------------------------

set top  $::env(SYNTH_TOP)
set out  $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The first library sets the units (ps, fF), so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# ============================================================================
# Register rules
# ============================================================================
# Registers keep their names, polarity and number, so that the
# sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/synth.v
