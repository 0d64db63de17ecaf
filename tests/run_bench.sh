#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh - every testbench run in Verilator and in four states
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
threads=${THREADS:-4}
which=${1:-all}
shift || true
cd "$root"

case "$which" in
  verilator|fourstate|all) ;;
  *) echo "usage: run_bench.sh [verilator|fourstate|all] [PLUSARGS ...]" >&2; exit 1 ;;
esac

# ============================================================================
# Runs, sources and the reference clock
# ============================================================================

design_file=${DESIGN_FILE:-design.json}

read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_file" \
    || { echo "run_bench: $design_file cannot be read" >&2; exit 1; }
}

top=$(read_design "print(design['bench']['top'])")
period=$(read_design "print(design['clocks'][0]['period_ns'])")
mapfile -t bench < <(read_design "print('\n'.join(design['bench']['files']))")
[ -n "${bench[0]:-}" ] || { echo "run_bench: $design_file lists no bench files" >&2; exit 1; }

# The partition checkers are bound into the RTL. Sign-off's bench may not
# reach inside the design, so they are added here and not in the design file.
bench+=("$(dirname "${bench[0]}")/ed_part_checkers.sv")

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design "print('\n'.join(design['bench']['plusargs']))")
fi
[ ${#runs[@]} -gt 0 ] || { echo "run_bench: no runs" >&2; exit 1; }

# The PLL stub gives way to its behavioural model, as in the bench check.
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  first_rtl=$(read_design "print(design['files'][0])")
  rtl_dir=$(dirname "$first_rtl")
  rtl=("$rtl_dir/ed_pkg.sv")
  for file in "$rtl_dir"/*.sv; do
    case "$file" in "$rtl_dir/ed_pkg.sv"|"$rtl_dir/ed_pll.sv") ;; *) rtl+=("$file") ;; esac
  done
  rtl+=(models/*.sv)
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "run_bench: missing source $file" >&2; exit 1; }
done

mkdir -p "$build"
printf '%s\n' "${rtl[@]}" "${bench[@]}" > "$build/files.f"

# ============================================================================
# Verdict of one log: the last line before the simulator's own report
# ============================================================================

verdict() {
  local log=$1 status=$2 last
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo FAIL
  else
    echo PASS
  fi
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

failed=0

# ============================================================================
# Verilator, built as the bench check builds it
# ============================================================================

if [ "$which" != fourstate ]; then
  command -v verilator >/dev/null || { echo "run_bench: verilator not found" >&2; exit 1; }
  mkdir -p "$build/verilator"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j "$threads" --top-module "$top" -Mdir "$build/verilator/obj" -o bench \
    -f "$build/files.f" > "$build/verilator/build.log" 2>&1 \
    || { grep -m5 '%Error' "$build/verilator/build.log" >&2; echo "run_bench: Verilator build failed" >&2; exit 1; }

  total=0
  printf '%-24s %-9s %8s  %s\n' run verilator "cpu s" figures
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    log="$build/verilator/run.$name.log"
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$build/verilator/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    result=$(verdict "$log" "$status")
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    seconds=${seconds:-0}
    total=$(python3 -c "print(round($total + $seconds, 3))")
    figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd ' ' || true)
    printf '%-24s %-9s %8s  %s\n' "$name" "$result" "$seconds" "$figures"
    [ "$result" = PASS ] || { failed=1; grep -m3 '^ERROR' "$log" | sed 's/^/    /' || true; }
  done
  echo "Verilator processor time of all runs: $total s (at most 40 s)"
  if python3 -c "import sys; sys.exit(0 if $total <= 40 else 1)"; then :; else failed=1; fi
fi

# ============================================================================
# Four-state simulation, with the simulator's command line from tools/
# ============================================================================

if [ "$which" != verilator ]; then
  simulate=${SIMULATE:-$(make -s --no-print-directory -f tools/tools.mk \
               --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate 2>/dev/null || true)}
  [ -n "$simulate" ] || { echo "run_bench: tools/tools.mk gives no SIMULATE command" >&2; exit 1; }
  mkdir -p "$build/fourstate"

  printf '%-24s %-9s %8s\n' run fourstate "wall s"
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    log="$build/fourstate/run.$name.log"
    status=0
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 1800 $simulate -f "$build/files.f" --top "$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 2))")
    result=$(verdict "$log" "$status")
    printf '%-24s %-9s %8s\n' "$name" "$result" "$seconds"
    [ "$result" = PASS ] || { failed=1; grep -m3 'ERROR' "$log" | sed 's/^/    /' || true; }
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "run_bench: FAIL" >&2
  exit 1
fi
echo "run_bench: PASS"
