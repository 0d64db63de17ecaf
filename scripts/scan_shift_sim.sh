#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh - scan shift simulation of a final netlist
# ----------------------------------------------------------------------------
# Usage: scan_shift_sim.sh part|top
#
# Environment: SCAN_PART_NETLIST (both levels), SCAN_TOP_NETLIST (top),
# SCAN_LIBS (the standard cells' Liberty files), SCAN_MACRO_LIBS, BUILD_DIR,
# THREADS. The cells' models are made from their Liberty functions. That
# leaves out the clock gate, whose model the project keeps in models/.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
build=${BUILD_DIR:-$root/build/scan_$level}
threads=${THREADS:-4}
cd "$root"

fail() {
  echo "scan_shift_sim: FAIL: $*" >&2
  exit 1
}

case "$level" in
  part) top=ed_part;   chains=4;  netlists=("${SCAN_PART_NETLIST:-}");                       defines=() ;;
  top)  top=allium_ed; chains=20; netlists=("${SCAN_PART_NETLIST:-}" "${SCAN_TOP_NETLIST:-}"); defines=(-DSCAN_TOP) ;;
  *)    fail "name the level: part or top" ;;
esac
for tool in yosys sta verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
read -r -a libs <<< "${SCAN_LIBS:-}"
read -r -a macro_libs <<< "${SCAN_MACRO_LIBS:-}"
[ "${#libs[@]}" -gt 0 ] || fail "SCAN_LIBS is empty"
for file in "${netlists[@]}" "${libs[@]}" "${macro_libs[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing input '$file'"
done
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Cell models
# ============================================================================
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$script write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -5 "$build/cells.log" >&2; fail "cell models"; }

masters() {
  { grep -ohE "^\s*$1[A-Za-z0-9_]*" "${netlists[@]}" || true; } | tr -d ' \t' | sort -u
}

# Taps, fill and decap have no function: empty modules stand in.
masters '(TAPCELL|FILLER|DECAP)' | while read -r cell; do
  echo "module $cell; endmodule"
done > "$build/physical.v"

# Every size and flavour of clock gate takes the model of the one that the
# RTL names.
masters ICG | { grep -vx ICGx1_ASAP7_75t_R || true; } | while read -r cell; do
  echo "module $cell (input CLK, input ENA, input SE, output GCLK); ICGx1_ASAP7_75t_R gate (.*); endmodule"
done > "$build/clock_gates.v"

models=(models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv)
[ "$level" = top ] && models+=(models/ed_pll_model.sv)

# ============================================================================
# Chains
# ============================================================================
SCAN_LIBS="${libs[*]} ${macro_libs[*]}" SCAN_NETLISTS="${netlists[*]}" SCAN_TOP=$top SCAN_CHAINS=$chains \
  sta -no_init -no_splash -exit -threads "$threads" scripts/scan_chains.tcl > "$build/chains.log" 2>&1 \
  || { grep -E '^(FAIL|Error)' "$build/chains.log" >&2; fail "the chains can't be traced"; }
plusargs=()
while read -r _ chain length inverted; do
  plusargs+=("+length_$chain=$length" "+inverted_$chain=$inverted")
done < <(grep '^chain ' "$build/chains.log")
[ "${#plusargs[@]}" -eq $((2 * chains)) ] || fail "$((${#plusargs[@]} / 2)) of $chains chains traced"

# ============================================================================
# Build and run
# ============================================================================
verilator --binary --timing -j "$threads" --top-module scan_shift_tb "${defines[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  "$build/cells.v" "$build/physical.v" "$build/clock_gates.v" "${models[@]}" "${netlists[@]}" tests/scan/scan_shift_tb.sv \
  -Mdir "$build/obj" -o scan_shift_tb > "$build/build.log" 2>&1 \
  || { grep -m10 '%Error' "$build/build.log" >&2; fail "the simulation does not build"; }

status=0
timeout 1800 "$build/obj/scan_shift_tb" "${plusargs[@]}" > "$build/sim.log" 2>&1 || status=$?
grep -E '^(chain|mismatch|SCAN)' "$build/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$build/sim.log"; then
  fail "$level (exit $status); see $build/sim.log"
fi
