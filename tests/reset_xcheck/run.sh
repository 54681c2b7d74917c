#!/usr/bin/env bash
# Four-state reset check of rfc_top in Icarus: run.sh [RTL folder] [work folder]
set -uo pipefail

rtl=$(realpath "${1:-rtl}")
work=$(realpath -m "${2:-build/checks/reset_xcheck}")
cd "$(dirname "$0")/../.."
bench=tests/reset_xcheck
mkdir -p "$work"

fail() {
  echo "RESET XCHECK FAIL: $1"
  exit 1
}

# The RTL from the given folder, the memory and sensor models from views/
files=$(python3 scripts/rtl_files.py rfc_top "$rtl" views) || fail "no file list from $rtl"

iverilog -V > /dev/null 2>&1 || fail "iverilog not found"
timeout 300 iverilog -g2012 -o "$work/bench.vvp" -s reset_xcheck_tb \
  tb/sensor_stimulus_pkg.sv $bench/clock_gate_cell.sv $files $bench/reset_xcheck_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "the bench did not compile"; }

timeout 600 vvp -n "$work/bench.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(UNKNOWN|REGISTER|RESET XCHECK)" "$work/simulation.log"
assertions=$(grep -c "^ERROR" "$work/simulation.log")
grep "^ERROR" "$work/simulation.log" | sort | uniq -c | head -n 10

if [ $status -ne 0 ]; then
  fail "simulation exit status $status, see $work/simulation.log"
fi

# A failed RTL assertion fails the check too, since an unknown operand fails one
if [ "$assertions" -ne 0 ]; then
  fail "$assertions RTL assertion failures, see $work/simulation.log"
fi
grep -q "^RESET XCHECK PASS" "$work/simulation.log" || fail "no PASS line in $work/simulation.log"
