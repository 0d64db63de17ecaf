#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_part_tb.sh - build and run the partition testbench in Verilator
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/part_tb}
threads=${THREADS:-4}
files=${FILE_LIST:-tests/unit/part_tb.f}

command -v verilator >/dev/null || { echo "run_part_tb: verilator not found" >&2; exit 1; }
mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -f "$files" --top-module part_tb \
  -Mdir "$build/obj" -o part_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log" >&2; echo "run_part_tb: build failed" >&2; exit 1; }

status=0
timeout 1800 "$build/obj/part_tb" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

if [ "$status" -ne 0 ] || ! grep -q "^PASS part_tb" "$build/sim.log"; then
  echo "run_part_tb: FAIL (exit $status)" >&2
  exit 1
fi
