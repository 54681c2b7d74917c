#!/usr/bin/env bash
# Unit bench of forward_transform in Icarus: run.sh [work folder]
# The bench runs on rtl/, where it must pass, and then on a copy in which the valid
# pipeline's last register keeps no reset (coefficient_valid loads column_valid in
# reset too), where it must fail: that change survives the sign-off's port-level bench,
# and this run shows that the unit bench catches it.
set -uo pipefail

work=$(realpath -m "${1:-build/checks/transform_unit}")
cd "$(dirname "$0")/../.."
bench=tests/transform_unit
mkdir -p "$work/lost_reset"

fail() {
  echo "TRANSFORM UNIT CHECK FAIL: $1"
  exit 1
}

iverilog -V > /dev/null 2>&1 || fail "iverilog not found"

# run NAME TRANSFORM_SOURCE: compile and simulate, print the summary, and return 0 only
# on a PASS line
run() {
  local name=$1 source=$2
  timeout 120 iverilog -g2012 -o "$work/$name.vvp" -s transform_unit_tb \
    tests/reset_xcheck/clock_gate_cell.sv rtl/clock_gate.sv "$source" $bench/transform_unit_tb.sv \
    > "$work/$name.compile.log" 2>&1 || { tail -n 20 "$work/$name.compile.log"; fail "$name: the bench did not compile"; }
  timeout 120 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "^(ERROR|TRANSFORM UNIT)" "$work/$name.log" | head -n 4
  [ $status -eq 0 ] || fail "$name: simulation exit status $status, see $work/$name.log"
  grep -q "^TRANSFORM UNIT PASS" "$work/$name.log"
}

echo "== rtl"
run rtl rtl/forward_transform.sv || fail "the bench fails on rtl/, see $work/rtl.log"

# The lost reset, made by one substitution that must match exactly one line
pattern="^      coefficient_valid <= 1'b0;"
[ "$(grep -c "$pattern" rtl/forward_transform.sv)" = 1 ] || fail "the reset of coefficient_valid was not found once"
sed "s/$pattern/      coefficient_valid <= column_valid;/" rtl/forward_transform.sv > "$work/lost_reset/forward_transform.sv"
echo "== coefficient_valid without reset"
if run lost_reset "$work/lost_reset/forward_transform.sv"; then
  fail "the bench passes with coefficient_valid's reset lost"
fi
grep -q "^ERROR.*coefficient_valid 1, expected 0, after an edge in reset" "$work/lost_reset.log" \
  || fail "the lost reset failed the bench for another reason, see $work/lost_reset.log"

echo "TRANSFORM UNIT CHECK PASS"
