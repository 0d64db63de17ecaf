#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh - landing checks of every release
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

# model and checkers
step model      python3 model/test_model.py
step checkers   make BUILD="$build" THREADS="$threads" check-checkers

# earlier releases: sign-off's lock, design and bench on each configuration
step r10_part_function make BUILD="$build" THREADS="$threads" signoff-function-part
step r10_reset_function make BUILD="$build" THREADS="$threads" signoff-reset-function
step mirror_src        make BUILD="$build" THREADS="$threads" mirror-src
step mirror_model      python3 "$build/allium_ed_mirror/src/model/test_model.py"
step mirror_function   make BUILD="$build" THREADS="$threads" signoff-mirror-function
step r12_part_function make BUILD="$build" THREADS="$threads" r12-signoff-function-part
step r12_reset_function make BUILD="$build" THREADS="$threads" r12-signoff-reset-function
step r121_src          make BUILD="$build" THREADS="$threads" r12-r121-src
step r121_model        python3 "$build/r12/allium_ed_r121/src/model/test_model.py"
step r121_function     make BUILD="$build" THREADS="$threads" r12-signoff-r121-function

# release 1.3: function with coverage and mutants, both levels through
# placement, the placed partition's equivalence and the early runs
step r13_src      make BUILD="$build" THREADS="$threads" r13-src
step r13_model    python3 "$build/r13/src/model/test_model.py"
step r13_function make BUILD="$build" THREADS="$threads" r13-signoff-r13-function
step r13_part     make BUILD="$build" THREADS="$threads" r13-ci-r13-part
step r13_top      make BUILD="$build" THREADS="$threads" r13-ci-r13-top

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
