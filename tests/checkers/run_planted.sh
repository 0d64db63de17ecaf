#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_planted.sh - each partition checker caught on a planted fault
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/checkers}
threads=${THREADS:-4}
limit=${RUN_SECONDS:-300}
cd "$root"

plant=tests/checkers/plant_checker_fault.py
checkers=tb/ed_part_checkers.sv
for file in "$plant" "$checkers" tests/unit/part_tb.f tests/unit/part_rtl.f tests/unit/run_part_tb.sh; do
  [ -f "$file" ] || { echo "run_planted: missing $file" >&2; exit 1; }
done

# ============================================================================
# Faults, one for every checker of the file
# ============================================================================

mapfile -t faults < <(python3 "$plant" --list)
mapfile -t bound < <(sed -n 's/^bind \w* ed_check_\(\w*\) .*/\1/p' "$checkers" | sort)
planted=$(printf '%s\n' "${faults[@]}" | cut -d' ' -f2 | sort | paste -sd ' ')
if [ ${#bound[@]} -ne 9 ] || [ "$planted" != "$(printf '%s\n' "${bound[@]}" | paste -sd ' ')" ]; then
  echo "run_planted: the faults cover '$planted', the bound checkers are '${bound[*]}'" >&2
  exit 1
fi

# ============================================================================
# One run of the unit testbench on a copy of the RTL
# ============================================================================

# The copy replaces the rtl/ entries of the unit file list; the rest is kept.
file_list() {
  sed "s#^rtl/#$1/rtl/#" tests/unit/part_rtl.f
  grep -v '^-f ' tests/unit/part_tb.f
}

# $1 run name, $2 fault or empty. Prints the status, the first error line and
# the seconds taken. The separator is not white space, so that an empty
# field is kept.
run_copy() {
  local dir=$build/$1 status=0 start first
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -n "$2" ]; then
    python3 "$plant" "$2" "$dir/rtl" > "$dir/plant.log" 2>&1 || { printf 'plant\x1f\x1f0\n'; return; }
  fi
  file_list "$dir" > "$dir/files.f"
  start=$(date +%s)
  BUILD_DIR=$dir FILE_LIST=$dir/files.f THREADS=$threads timeout "$limit" \
    bash tests/unit/run_part_tb.sh > "$dir/run.log" 2>&1 || status=$?
  first=$(grep -m1 '%Error' "$dir/sim.log" 2>/dev/null | sed 's/.*Assertion failed in [^ ]*: //' || true)
  if [ "$status" -eq 124 ]; then
    status=timeout
  elif grep -q 'run_part_tb: build failed' "$dir/run.log" || [ ! -s "$dir/sim.log" ]; then
    status=build
  else
    status=$(sed -n 's/^run_part_tb: FAIL (exit \([0-9]*\)).*/\1/p' "$dir/run.log" | tail -1)
    status=${status:-0}
  fi
  printf '%s\x1f%s\x1f%s\n' "$status" "$first" "$(( $(date +%s) - start ))"
}

passed=0
failed=0
report() {
  printf '%-16s %-18s %-8s %5s  %s\n' "$1" "$2" "$3" "$4" "$5"
  if [ "$3" = caught ] || [ "$3" = clean ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

printf '%-16s %-18s %-8s %5s  %s\n' fault checker result s "first error"

# ============================================================================
# Clean copy: the testbench passes and no checker speaks
# ============================================================================

IFS=$'\x1f' read -r status first seconds < <(run_copy clean "")
if [ "$status" = 0 ] && grep -q '^PASS part_tb' "$build/clean/sim.log" \
   && ! grep -q -E "($(printf '%s|' "${bound[@]}")%Error)" "$build/clean/sim.log"; then
  report clean - clean "$seconds" ""
else
  report clean - "FAIL" "$seconds" "status $status ${first:0:90}"
fi

# ============================================================================
# Planted copies: Verilator stops at the first error, which must be the
# checker's own
# ============================================================================

for entry in "${faults[@]}"; do
  fault=${entry% *}
  checker=${entry#* }
  IFS=$'\x1f' read -r status first seconds < <(run_copy "$fault" "$fault")
  if [ "$status" = 1 ] && [[ "$first" == "$checker: "* ]]; then
    report "$fault" "$checker" caught "$seconds" "${first:0:90}"
  else
    report "$fault" "$checker" FAIL "$seconds" "status $status ${first:0:90}"
  fi
done

echo "run_planted: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
