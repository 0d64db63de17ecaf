#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh - landing checks of both levels
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build}
threads=${THREADS:-8}
mkdir -p "$build/ci"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run with --only passes when it ends in PARTIAL (or OPEN) and
# exits 0; any failed check makes it exit 1.
signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" -j "$threads" --only "$checks" --out "$out"
}

signoff_early() {
  local config=$1 database=$2 out=$3
  [ -f "$database" ] || { echo "missing $database"; return 1; }
  signoff run "$config" -j "$threads" --early "$database" --out "$out"
}

# function
step model      python3 model/test_model.py
step checkers   make BUILD="$build" THREADS="$threads" check-checkers
step function   signoff_only signoff/allium_ed.toml lock,design,bench,coverage,mutants "$build/ci/signoff_function"

# function of release 1.1.1, on the patched copy of the sources
step mirror_src      make BUILD="$build" THREADS="$threads" mirror-src
step mirror_model    python3 "$build/allium_ed_mirror/src/model/test_model.py"
step mirror_cases    make BUILD="$build" THREADS="$threads" check-mirror-cases
step mirror_function make BUILD="$build" THREADS="$threads" signoff-mirror-function
# partition through placement
step part_flow  make BUILD="$build" THREADS="$threads" place-part
step part_check make BUILD="$build" THREADS="$threads" check-part
step part_equiv make BUILD="$build" THREADS="$threads" equiv-part
step part_early make BUILD="$build" THREADS="$threads" signoff-early-part

# top through placement
step top_flow   make BUILD="$build" THREADS="$threads" place-top
step top_check  make BUILD="$build" THREADS="$threads" check-top
step top_early  make BUILD="$build" THREADS="$threads" signoff-early-top
step top_bumps  make BUILD="$build" THREADS="$threads" check-bump-sources

# release 1.2: the partition to its views, the top through its clock stage
step r12_part   make BUILD="$build" THREADS="$threads" r12-views-part
step r12_top    make BUILD="$build" THREADS="$threads" r12-cts-top
step r12_bumps  make BUILD="$build" THREADS="$threads" r12-check-bump-sources
step r12_credit make BUILD="$build" THREADS="$threads" check-bench-credit

# function of release 1.2.1, on the patched copy of the sources
step r121_src      make BUILD="$build" THREADS="$threads" r12-r121-src
step r121_model    python3 "$build/r12/allium_ed_r121/src/model/test_model.py"
step r121_function make BUILD="$build" THREADS="$threads" r12-signoff-r121-function

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
