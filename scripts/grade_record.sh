#!/bin/bash
# Stage record of a speed grade's database
set -u -o pipefail
cd "$(dirname "$0")/.."
odb=${RECORD_ODB:-}
spef=${RECORD_SPEF:-}
sdc=${RECORD_SDC:-constraints/fast/func.sdc}
period_ns=${RECORD_PERIOD_NS:-0.8}
limits=${RECORD_LIMITS:-signoff/ddc_fast.limits.toml}
cases=${RECORD_CASES:-}
threads=${THREADS:-4}
power_pid=""
trap 'fail "interrupted"' INT TERM

fail() {
  echo "grade_record: $*"
  [ -z "$power_pid" ] || kill -- -"$power_pid" 2> /dev/null
  echo "RECORD FAIL"
  exit 1
}

# Check the tools and inputs
for tool in openroad python3 setsid; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "$odb" ] || fail "RECORD_ODB names no database"
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
for file in "$sdc" constraints/scan_shift.sdc "$limits" scripts/grade_record.tcl scripts/grade_record_paths.tcl \
  scripts/cell_classes.tcl scripts/power_estimate.sh; do
  [ -f "$file" ] || fail "missing $file"
done
period_ps=$(awk -v p="$period_ns" 'BEGIN { if (p + 0 > 0) printf "%d", p * 1000 + 0.5 }')
[ -n "$period_ps" ] || fail "RECORD_PERIOD_NS $period_ns is not a period"
if [ -z "$cases" ]; then
  cases=tests/cases/period_${period_ps}ps
  [ "$period_ps" != 889 ] || cases=tests/cases
fi
[ -f "$cases/workload/exp_clk.hex" ] || fail "no workload in $cases"

# Hold the constraints and limits to the period before anything runs
# The timing session checks the period again on the constraints as read.
sdc_ps=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' "$sdc")
[ "$sdc_ps" = "$period_ps" ] || fail "$sdc gives clk a period of '${sdc_ps}' ps, RECORD_PERIOD_NS asks for $period_ps ps"
python3 scripts/grade_record.py limits --limits "$limits" --period-ns "$period_ns" 2>&1 || fail "limits do not fit"

out=${RECORD_OUT:-build/fast/record/$(basename "$odb" .odb)}
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out"/{func.log,scan_shift.log,power.log,times.txt,record.txt,setup_classes.tsv,port_skew.tsv} \
  "$out"/worst_*.rpt
echo "grade_record: $odb at $period_ps ps, constraints $sdc, workload $cases, record in $out"
start=$(date +%s)

# Estimate the power in the background
# The estimate runs in a process group of its own, so that a failed timing session can stop it whole.
echo "grade_record: power estimate started, log in $out/power.log"
setsid bash -c 'begin=$(date +%s); THREADS=$1 bash scripts/power_estimate.sh --odb "$2" --out "$3/power" \
  --period-ns "$4" --sdc "$5" --limits "$6" --cases "$7"; status=$?; echo "power $(( $(date +%s) - begin ))" \
  >> "$3/times.txt"; exit $status' power "$threads" "$odb" "$out" "$period_ns" "$sdc" "$limits" "$cases" \
  > "$out/power.log" 2>&1 &
power_pid=$!

# Time each mode in its own session
session() {
  local mode=$1
  local begin
  begin=$(date +%s)
  echo "grade_record: $mode session started"
  if ! RECORD_MODE=$mode RECORD_ODB=$odb RECORD_SPEF=$spef RECORD_SDC=$sdc RECORD_OUT=$out \
    RECORD_PERIOD_PS=$period_ps THREADS=$threads timeout 1800 openroad -exit -no_init -threads "$threads" \
    scripts/grade_record.tcl > "$out/$mode.log" 2>&1; then
    grep -E "^(Error|\[ERROR)" "$out/$mode.log" | head -n 5
    tail -n 3 "$out/$mode.log"
    fail "$mode session failed, log in $out/$mode.log"
  fi
  grep -q "^grade_record: $mode session done" "$out/$mode.log" || fail "$mode session stopped early"
  echo "$mode $(( $(date +%s) - begin ))" >> "$out/times.txt"
  echo "grade_record: $mode session done in $(( $(date +%s) - begin )) s"
}
session func
session scan_shift

# Wait for the power estimate
echo "grade_record: waiting for the power estimate"
wait "$power_pid"
status=$?
power_pid=""
grep -E "^power: (netlist and models|compiled|ran|estimated|finished|cell_power_mw)" "$out/power.log"
[ $status -eq 0 ] || { tail -n 5 "$out/power.log"; fail "power estimate failed, log in $out/power.log"; }
echo "total $(( $(date +%s) - start ))" >> "$out/times.txt"

# Write the record
echo
python3 scripts/grade_record.py assemble --out "$out" --odb "$odb" --sdc "$sdc" --spef "$spef" --cases "$cases" \
  --limits "$limits" --period-ns "$period_ns" 2>&1 || fail "record incomplete"
echo
echo "grade_record: record in $out/record.txt"
echo "RECORD DONE"
