#!/bin/bash
# Bench runs on a case set of another clk period
set -u
cd "$(dirname "$0")/../.."
out=${PERIOD_NEGATIVE_DIR:-build/bench/period_negative}
case_name=latency
mkdir -p "$out" || { echo "period_negative: cannot write $out"; echo "PERIOD NEGATIVE FAIL"; exit 1; }
status=0

# Collect the sources
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${files[@]}" sim/*.v tb/ddc_tb.sv tests/cases/period_ps.txt "tests/cases/$case_name/info.hex"; do
  if [ ! -f "$file" ]; then
    echo "period_negative: missing $file"
    echo "PERIOD NEGATIVE FAIL"
    exit 1
  fi
done

# Build the bench once
echo "period_negative: building the bench on ${#files[@]} RTL files, log in $out/build.log"
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ddc_tb --Mdir "$out/obj" -o bench "${files[@]}" sim/*.v tb/ddc_tb.sv > "$out/build.log" 2>&1 \
    || [ ! -x "$out/obj/bench" ]; then
  tail -n 20 "$out/build.log"
  echo "period_negative: the bench did not build"
  echo "PERIOD NEGATIVE FAIL"
  exit 1
fi

# Run one case and judge its verdict
# $1 run name, $2 expected verdict (PASS or FAIL), $3 text that a failing run must print, then the plusargs
run() {
  local name=$1 verdict=$2 reason=$3 log
  shift 3
  log=$out/$name.log
  echo "period_negative: $name, $*"
  timeout 300 "$out/obj/bench" "$@" > "$log" 2>&1
  if [ "$verdict" = PASS ]; then
    if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
      echo "period_negative: pass  $name passed: $(grep '^ddc_tb: case' "$log")"
    else
      echo "period_negative: FAIL  $name did not pass"
      tail -n 5 "$log"
      status=1
    fi
  elif ! grep -q "^BENCH FAIL$" "$log"; then
    echo "period_negative: FAIL  $name did not fail"
    tail -n 5 "$log"
    status=1
  elif ! grep -qF "$reason" "$log"; then
    echo "period_negative: FAIL  $name failed for another reason: $(grep -m 1 '^ddc_tb: ' "$log")"
    status=1
  else
    echo "period_negative: pass  $name rejected: $(grep -m 1 -F "$reason" "$log")"
  fi
}

# Play case sets at a period that they were not generated for
run fast_on_nominal FAIL "gives a clk period of 800 ps, but the cases in tests/cases/ are timed for 889 ps" \
  +case=$case_name +period_ns=0.8 +cases=tests/cases/
if [ -f tests/cases/period_800ps/period_ps.txt ]; then
  run nominal_on_fast FAIL "gives a clk period of 889 ps, but the cases in tests/cases/period_800ps/ are timed for 800 ps" \
    +case=$case_name +period_ns=0.889 +cases=tests/cases/period_800ps
else
  echo "period_negative: FAIL  no tests/cases/period_800ps/period_ps.txt"
  status=1
fi

# Play the matching runs
run nominal PASS "" +case=$case_name +period_ns=0.889
run nominal_by_set PASS "" +case=$case_name

if [ $status -eq 0 ]; then
  echo "PERIOD NEGATIVE PASS"
else
  echo "PERIOD NEGATIVE FAIL"
fi
exit $status
