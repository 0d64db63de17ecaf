#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_err_row_induct.sh - induction proof of one error-row mutant
# ----------------------------------------------------------------------------
# Usage: prove_err_row_induct.sh MUTANT equivalent|different

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=${1:?usage: prove_err_row_induct.sh MUTANT equivalent|different}
expect=${2:?usage: prove_err_row_induct.sh MUTANT equivalent|different}
build=$(realpath -m "${BUILD_DIR:-$root/build/formal}/induct/$mutant")
limit=${FORMAL_TIMEOUT:-1800}
base_depth=${INDUCT_BASE:-12}
depth=${INDUCT_DEPTH:-2}
bmc_skip=${INDUCT_BMC_SKIP:-240}
bmc_depth=${INDUCT_BMC_DEPTH:-340}

fail() { echo "prove_err_row_induct: $mutant: FAIL: $*" >&2; exit 1; }
stopped() {
  [ "$1" -eq 124 ] && fail "$2 timed out after $limit s"
  fail "$2 ended with $1, see $3"
}

case "$expect" in equivalent|different) ;; *) fail "unknown expectation '$expect'" ;; esac
[ "$base_depth" -ge "$depth" ] || fail "base case of $base_depth steps is shorter than the induction depth $depth"
for tool in yosys yosys-smtbmc z3 yices-smt2 python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Invariants of each mutant
case "$mutant" in
  seed2_4|seed2_4_control)       change=any_cycle ;;
  seed2_27|seed2_27_control)     change=third_pixel ;;
  seed2_104|seed2_104_control)   change=every_word ;;
  seed2_102|seed2_102_control)   change=every_pixel ;;
  *) fail "unknown mutant" ;;
esac
sources=(rtl/ed_pkg.sv rtl/ed_clk_gate.sv rtl/ed_sram_1p_256x128.sv
         models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv rtl/ed_err_row.sv
         tests/formal/err_row_miter.sv tests/formal/err_row_induct.sv)

rm -rf "$build" && mkdir -p "$build"
cd "$root"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
start=$SECONDS

# Mutated copy
python3 tests/formal/mutate_eco.py "$mutant" "$build/mutant.sv" || fail "no mutated copy"

# Word-level model with the SRAMs as arrays. The clock gates become enables
# and clk is tied as data, as in prove_eco_mutant.sh. The second model keeps
# only the output comparison for the search of a counterexample.
model() {
  timeout "$limit" yosys -q -l "$build/$1.log" -p "
    read_slang --top err_row_induct --compat vcs -G CHANGE=\"$change\" ${sources[*]} $build/mutant.sv
    hierarchy -top err_row_induct
    proc
    flatten
    opt -keepdc -fast
    memory -nomap -nordff
    opt -keepdc -fast
    formalff -declockgate
    opt_clean
    select -assert-none t:\$*latch*
    select -assert-none t:\$*dff* %x:+[CLK] w:* %i w:clk %d
    formalff -clk2ff
    chformal -lower
    async2sync
    delete -port err_row_induct/clk; connect -set clk 1'b0
    opt -keepdc -fast
    setundef -anyseq
    opt_clean
    select -assert-count 8 t:\$mem_v2
    select -assert-count 1 t:\$assert n:no_difference %i
    $2
    stat
    write_smt2 -wires $build/$1.smt2
  " > /dev/null 2>&1 || stopped $? yosys "$build/$1.log"
}
model miter ""
python3 tests/formal/induct_constraints.py "$build/miter.smt2" "$change" "$build/miter.smtc" \
  | tee "$build/constraints.log" || fail "no constraint file"

# A run must end with a status line. PASSED and FAILED are verdicts, and
# anything else, a solver's unknown included, stops the script.
smtbmc() {
  local log=$1 code=0
  shift
  (cd "$build" && timeout "$limit" yosys-smtbmc "$@") > "$build/$log" 2>&1 || code=$?
  [ "$code" -eq 124 ] && stopped 124 "yosys-smtbmc ($log)" "$build/$log"
  status=$(tr '\r' '\n' < "$build/$log" | sed -n 's/.*## *[0-9:]* *Status: \([A-Z]*\).*/\1/p' | tail -1)
  case "$code:$status" in
    0:PASSED|1:FAILED) ;;
    *) stopped "$code" "yosys-smtbmc ($log)" "$build/$log" ;;
  esac
}

# Base case from the paired power-up state, then the induction step.
# yosys-smtbmc cannot print the value of a quantified invariant, so both
# runs leave out the list of failed assertions (--noinfo). The base case
# still writes its trace.
proof=proved
smtbmc base.log -s z3 --noinfo --smtc miter.smtc -t "$base_depth" --dump-vcd base.vcd miter.smt2
if [ "$status" != PASSED ]; then
  proof="failed in the base case"
else
  smtbmc induct.log -s z3 --noinfo --smtc miter.smtc -i -t "$depth" miter.smt2
  [ "$status" = PASSED ] || proof="undecided, induction failed at depth $depth"
fi

if [ "$proof" = proved ]; then
  last=$(tr '\r' '\n' < "$build/induct.log" | sed -n 's/.*Trying induction in step \([0-9]*\).*/\1/p' | tail -1)
  elapsed=$((SECONDS - start))
  echo "prove_err_row_induct: $mutant: no output difference, proved by induction at depth $((depth - last)) ($elapsed s)" \
    | tee "$build/verdict.txt"
  [ "$expect" = equivalent ] || fail "expected $expect"
  exit 0
fi
[ "$expect" = different ] || fail "proof $proof, see $build"

# Counterexample: bounded model checking of the outputs alone, without
# stalls or restarts at W = 64, a subset of the behaviour of the free miter
model output "delete t:\$assert n:no_difference %d; select -assert-count 1 t:\$assert"
{
  echo "initial"
  grep "^assume (= \[miter" "$build/miter.smtc" || fail "no power-up pairing in $build/miter.smtc"
  echo "always"
  echo "assume (not [start])"
  echo "assume [advance]"
  echo "assume (= [width_code] #b0000001)"
} > "$build/output.smtc"
smtbmc bmc.log -s yices --smtc output.smtc -t "$bmc_skip:$bmc_depth" --dump-vcd bmc.vcd output.smt2
[ "$status" = FAILED ] || fail "no counterexample within $bmc_depth steps, see $build/bmc.log"
grep -q "Assert failed in err_row_induct: no_difference" "$build/bmc.log" \
  || fail "bounded model checking failed on another assertion, see $build/bmc.log"
step=$(tr '\r' '\n' < "$build/bmc.log" | sed -n 's/.*Checking assertions in step \([0-9]*\).*/\1/p' | tail -1)

elapsed=$((SECONDS - start))
echo "prove_err_row_induct: $mutant: outputs differ, counterexample in step $step, proof $proof ($elapsed s)" \
  | tee "$build/verdict.txt"
