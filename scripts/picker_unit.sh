#!/usr/bin/env bash
# Peak picker unit test in Icarus
# Usage: scripts/picker_unit.sh [--rtl DIR] [--cases DIR]
set -euo pipefail

rtl=rtl
cases=tests/cases
committed=tests/cases

fail() {
  echo "PICKER-UNIT FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

for program in python3 iverilog vvp; do
  command -v $program > /dev/null || fail "no $program on PATH"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Committed cases against a fresh run of the generator
python3 $committed/picker_cases.py --out "$work/cases" > "$work/cases.log"
for file in picker.profiles.hex picker.thresholds.hex picker.expect.hex; do
  cmp -s "$work/cases/$file" "$committed/$file" \
    || fail "$committed/$file differs from the generator's output, rerun $committed/picker_cases.py"
done

start=$SECONDS
iverilog -g2012 -I "$rtl" -s peak_picker_tb -o "$work/picker.vvp" \
  tb/peak_picker_tb.v "$rtl/peak_picker.v" "$rtl/clock_gate.v" tb/clock_gate_cells.v \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "iverilog stopped"; }

# vvp's exit code is kept apart so that the log is shown either way
status=0
vvp -n "$work/picker.vvp" +cases="$cases/picker" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ $status -eq 0 ] && grep -qx "PASS" "$work/run.log" || fail "vvp exit $status"
echo "PICKER-UNIT PASS in $((SECONDS - start)) s"
