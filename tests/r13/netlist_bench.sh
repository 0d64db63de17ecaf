#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_bench.sh - top testbench on the routed netlists in Verilator
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/netlist_bench}
threads=${THREADS:-4}
which=${1:-}
shift || true
cd "$root"

fail() {
  echo "netlist_bench: FAIL: $*" >&2
  exit 1
}

case "$which" in
  build) ;;
  run) [ $# -gt 0 ] || fail "no runs given" ;;
  *) fail "usage: netlist_bench.sh build | run PLUSARGS ..." ;;
esac

# ============================================================================
# Build: cell models, netlists and the testbench
# ============================================================================
# Environment: NETLIST_TOP, NETLIST_PART, NETLIST_LIBS (Liberty files of the
# standard cells) and BENCH_FILES, the testbench in compile order.
if [ "$which" = build ]; then
  for tool in yosys verilator; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  netlists=("${NETLIST_PART:-}" "${NETLIST_TOP:-}")
  read -r -a libs <<< "${NETLIST_LIBS:-}"
  read -r -a bench <<< "${BENCH_FILES:-}"
  [ "${#libs[@]}" -gt 0 ] || fail "NETLIST_LIBS is empty"
  [ "${#bench[@]}" -gt 0 ] || fail "BENCH_FILES is empty"
  for file in "${netlists[@]}" "${libs[@]}" "${bench[@]}"; do
    [ -n "$file" ] && [ -f "$file" ] || fail "missing input '$file'"
  done
  rm -rf "$build"
  mkdir -p "$build"

  # The cells' models come from their Liberty functions, as in the scan
  # shift simulation.
  script=""
  for lib in "${libs[@]}"; do
    script+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -p "$script write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
    || { tail -5 "$build/cells.log" >&2; fail "cell models"; }

  masters() {
    { grep -ohE "^\s*$1[A-Za-z0-9_]*" "${netlists[@]}" || true; } | tr -d ' \t' | sort -u
  }

  # taps, fill and decap
  masters '(TAPCELL|FILLER|DECAP)' | while read -r cell; do
    echo "module $cell; endmodule"
  done > "$build/physical.v"

  # The Liberty view of a clock gate has no function, so every size takes
  # the project's model.
  masters ICG | { grep -vx ICGx1_ASAP7_75t_R || true; } | while read -r cell; do
    echo "module $cell (input CLK, input ENA, input SE, output GCLK); ICGx1_ASAP7_75t_R gate (.*); endmodule"
  done > "$build/clock_gates.v"

  printf '%s\n' "$build/cells.v" "$build/physical.v" "$build/clock_gates.v" \
    models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv models/ed_pll_model.sv \
    "${netlists[@]}" "${bench[@]}" > "$build/files.f"

  verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module allium_ed_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique \
    -f "$build/files.f" -Mdir "$build/obj" -o bench > "$build/build.log" 2>&1 \
    || { grep -m10 '%Error' "$build/build.log" >&2; fail "the netlist bench does not build"; }
  echo "netlist_bench: built $build/obj/bench"
  exit 0
fi

# ============================================================================
# Runs
# ============================================================================
# Registers start at random values, which the resets must clear. A run
# passes when its last line is BENCH PASS and nothing failed.
[ -x "$build/obj/bench" ] || fail "no bench in $build/obj; build it first"
timeout_s=${NETLIST_TIMEOUT:-1800}
failed=0
printf '%-40s %-8s %8s\n' run netlist "wall s"
for run in "$@"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/run.$name.log"
  status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$timeout_s" "$build/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $run +period_ns=20.0 \
    > "$log" 2>&1 || status=$?
  seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 1))")
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [ "$last" != "BENCH PASS" ]; then
    result=FAIL
    failed=1
  else
    result=PASS
  fi
  printf '%-40s %-8s %8s\n' "$name" "$result" "$seconds"
  [ "$status" -ne 124 ] || echo "    timed out after $timeout_s s"
  grep -E '^(ERROR|CORE PERIOD)' "$log" | head -5 | sed 's/^/    /' || true
done

if [ "$failed" -ne 0 ]; then
  echo "netlist_bench: FAIL" >&2
  exit 1
fi
echo "netlist_bench: PASS"
