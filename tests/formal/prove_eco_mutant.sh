#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_eco_mutant.sh - formal proof of one mutant of the ECO draw
# ----------------------------------------------------------------------------
# Usage: prove_eco_mutant.sh MUTANT equivalent|different
#
# The method and the verdicts are those of prove_mutant.sh. The error-row
# miter ties clk as data, and its controls are found by random simulation.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=${1:?usage: prove_eco_mutant.sh MUTANT equivalent|different}
expect=${2:?usage: prove_eco_mutant.sh MUTANT equivalent|different}
build=$(realpath -m "${BUILD_DIR:-$root/build/formal}/$mutant")
limit=${FORMAL_TIMEOUT:-1800}
dprove=${FORMAL_DPROVE:-dprove -v -T 600}
pdr=${FORMAL_PDR:-pdr -v -T 1200}
clock_data=
simulate=

fail() { echo "prove_eco_mutant: $mutant: FAIL: $*" >&2; exit 1; }
stopped() {
  [ "$1" -eq 124 ] && fail "$2 timed out after $limit s"
  fail "$2 ended with $1, see $3"
}

case "$expect" in equivalent|different) ;; *) fail "unknown expectation '$expect'" ;; esac
for tool in yosys yosys-abc python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Unit and miter of each mutant
case "$mutant" in
  seed2_25|seed2_25_control)
    miter=in_buf_miter
    sources=(rtl/ed_pkg.sv rtl/ed_clk_gate.sv rtl/ed_sram_2p_64x64.sv
             models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_64x64.sv rtl/ed_in_buf.sv) ;;
  seed2_4|seed2_4_control|seed2_27|seed2_27_control|seed2_104|seed2_104_control|seed2_102|seed2_102_control)
    miter=err_row_miter
    sources=(rtl/ed_pkg.sv rtl/ed_clk_gate.sv rtl/ed_sram_1p_256x128.sv
             models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv rtl/ed_err_row.sv)
    # The schedule counts cycles on clk, so the clock gates must open in the
    # cycle of their enable. With clk left free as data, a gate could skip
    # a cycle that the schedule counts.
    clock_data="delete -port $miter/clk; connect -set clk 1'b0"
    # A control differs only after a word is written and read back, some
    # 260 cycles after the start, too deep for bounded model checking of
    # both copies' SRAMs. Its miter runs without stalls or restarts at
    # W = 64, a subset of the free one, and random simulation must find
    # the difference.
    if [[ $mutant == *_control ]]; then
      clock_data+="; delete -port $miter/start; connect -set start 1'b0"
      clock_data+="; delete -port $miter/advance; connect -set advance 1'b1"
      clock_data+="; delete -port $miter/width_code; connect -set width_code 7'd1"
      simulate="sim -n -F 400 -W 1 -T 600"
    fi ;;
  *) fail "unknown mutant" ;;
esac
bmc=${FORMAL_BMC:-bmc3 -F 12 -T 1200}

rm -rf "$build" && mkdir -p "$build"
cd "$root"
for file in "${sources[@]}" "tests/formal/$miter.sv"; do
  [ -f "$file" ] || fail "missing source $file"
done
start=$SECONDS

# Mutated copy
python3 tests/formal/mutate_eco.py "$mutant" "$build/mutant.sv" || fail "no mutated copy"

# Miter as an AIG, as in prove_mutant.sh
timeout "$limit" yosys -q -l "$build/yosys.log" -p "
  read_slang --top $miter --compat vcs --ignore-assertions ${sources[*]} $build/mutant.sv tests/formal/$miter.sv
  hierarchy -top $miter
  proc
  flatten
  opt -keepdc -fast
  memory -nomap
  opt -keepdc -fast
  memory_map
  opt -keepdc -fast
  formalff -declockgate
  opt_clean
  select -assert-none t:\$*latch*
  select -assert-none t:\$*dff* %x:+[CLK] w:* %i w:clk %d
  formalff -clk2ff
  $clock_data
  dffunmap
  techmap
  opt -keepdc -fast
  aigmap
  setundef -anyseq
  opt_clean
  stat
  write_aiger -ascii -zinit -map $build/miter.map $build/miter.aag
" > /dev/null 2>&1 || stopped $? yosys "$build/yosys.log"

python3 tests/formal/pair_init.py "$build/miter.aag" "$build/miter.map" "$build/miter.aig" \
  | tee "$build/pair_init.log" || fail "power-up pairing failed"
rm -f "$build/miter.aag"

# Restricted control: random simulation, and no proof is attempted
if [ -n "$simulate" ]; then
  (cd "$build" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; $simulate") \
    > "$build/sim.log" 2>&1 || stopped $? simulation "$build/sim.log"
  frame=$(sed -n 's/^Simulation of .* asserted output 0 in frame \([0-9]*\).*/\1/p' "$build/sim.log")
  [ -n "$frame" ] || fail "random simulation found no difference, see $build/sim.log"
  elapsed=$((SECONDS - start))
  echo "prove_eco_mutant: $mutant: outputs differ, simulation fails in frame $frame ($elapsed s)" \
    | tee "$build/verdict.txt"
  [ "$expect" = different ] || fail "expected $expect"
  exit 0
fi

# Engine 1: dprove
(cd "$build" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; $dprove") \
  > "$build/dprove.log" 2>&1 || stopped $? dprove "$build/dprove.log"

if grep -q "^Networks are equivalent" "$build/dprove.log"; then
  verdict=equivalent
elif grep -qi "^Networks are not equivalent" "$build/dprove.log"; then
  verdict=different
else
  fail "dprove undecided, see $build/dprove.log"
fi

# A difference must also show as a counterexample of bmc3 on the miter as written
if [ "$verdict" = different ]; then
  (cd "$build" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; $bmc") \
    > "$build/bmc.log" 2>&1 || stopped $? bmc3 "$build/bmc.log"
  frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$build/bmc.log")
  [ -n "$frame" ] || fail "dprove reports a difference that bmc3 does not confirm, see $build/bmc.log"
fi

# Engine 2 for a proof: PDR after latch correspondence
if [ "$verdict" = equivalent ]; then
  (cd "$build" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; lcorr; print_stats; $pdr") \
    > "$build/pdr.log" 2>&1 || stopped $? pdr "$build/pdr.log"
  grep -q "^Property proved" "$build/pdr.log" || fail "pdr did not prove the miter, see $build/pdr.log"
fi

elapsed=$((SECONDS - start))
case "$verdict" in
  equivalent) result="no output difference, proved by dprove and pdr" ;;
  different)  result="outputs differ, counterexample in frame $frame" ;;
esac
echo "prove_eco_mutant: $mutant: $result ($elapsed s)" | tee "$build/verdict.txt"
[ "$verdict" = "$expect" ] || fail "expected $expect"
