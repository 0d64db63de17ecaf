# ----------------------------------------------------------------------------
# tools.mk - command lines of the installed EDA tools
# ----------------------------------------------------------------------------

comma := ,
space := $(subst ,, )

# ============================================================================
# Versions
# ============================================================================
TOOL_VERSIONS = $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1; poppy --version 2>&1)

# ============================================================================
# Synthesis
# ============================================================================
SYNTHESIZE        = TMPDIR=/tmp gatesyn --run-record $(1)/synth.run.json tools/synth.tcl
WRITE_REF         = TMPDIR=/tmp gatesyn ref --top $(1) --threads $(THREADS) $(foreach l,$(2),--lib $(l)) -o $(3) $(4)
REMOVE_PORT       = --remove-port
# constraints that matched nothing or could not be applied
SYNTH_SDC_FAULTS  = grep -E 'SDC-[0-9]+\]' $(1)

# ============================================================================
# Layout
# ============================================================================
LAYOUT            = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)
# constraints that matched nothing
LAYOUT_SDC_FAULTS = grep -E 'STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(1)

# ============================================================================
# Simulation
# ============================================================================
# four-state event simulation of the testbench and of netlists
SIMULATE          = poppy sim --threads $(or $(THREADS),4)

# ============================================================================
# Equivalence
# ============================================================================
# The job holds scan_en at 0 and compares with scan_out off both designs.
EQUIV_CHECK       = cd "$$(realpath $(1))" && eqcheck --config job.yaml

define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(2),'in/$(notdir $(l:.gz=))'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(3)']
constants: {$(4): 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(5)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Two netlists of one top, register by register. Several clocks come in, so
# the rule on clock and reset controls is off.
define EQUIV_NETLIST_JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(2),'in/$(notdir $(l:.gz=))'))]
mode: strict
clock: [$(subst $(space),$(comma) ,$(foreach c,$(3),'$(c)'))]
constants: {$(4): 0}
control_rule: off
threads: $(THREADS)
budget_wall_s: $(5)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
