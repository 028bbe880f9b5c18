#!/bin/bash
# Bad inputs to the grade's stage record
# Usage: tests/record/run_negative.sh RECORD_FOLDER, the RECORD_OUT of a finished record of a database with a tree.
set -u -o pipefail
cd "$(dirname "$0")/../.."
done_dir=${1:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Expect a run to fail with a given message
expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "record negative: FAIL  $name passed"
    failures=$((failures + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "record negative: pass  $name: $(grep -m 1 -- "$pattern" "$log")"
  else
    echo "record negative: FAIL  $name failed without '$pattern':"
    tail -n 5 "$log"
    failures=$((failures + 1))
  fi
}

# Inputs that stop the record before any session
echo "record negative: inputs"
expect_fail no_database "no database" env RECORD_ODB=build/ddc/none.odb RECORD_OUT="$work/out" \
  bash scripts/grade_record.sh
expect_fail no_parasitics "no parasitics" env RECORD_ODB=build/ddc/cts.odb RECORD_SPEF="$work/none.spef" \
  RECORD_OUT="$work/out" bash scripts/grade_record.sh
expect_fail period_of_constraints "gives clk a period of '889' ps" env RECORD_ODB=build/ddc/cts.odb \
  RECORD_SDC=constraints/func.sdc RECORD_OUT="$work/out" bash scripts/grade_record.sh
expect_fail period_of_limits "sets clk to 0.8 ns" env RECORD_ODB=build/ddc/cts.odb RECORD_SDC=constraints/func.sdc \
  RECORD_PERIOD_NS=0.889 RECORD_OUT="$work/out" bash scripts/grade_record.sh

# A database that OpenROAD cannot read
: > "$work/empty.odb"
expect_fail unreadable_database "func session failed" env RECORD_ODB="$work/empty.odb" RECORD_OUT="$work/out" \
  bash scripts/grade_record.sh

# Sections taken out of a finished record
echo "record negative: sections"
if [ -z "$done_dir" ] || [ ! -f "$done_dir/record.txt" ]; then
  echo "record negative: FAIL  no finished record given (usage: $0 RECORD_FOLDER)"
  exit 1
fi
field() {
  sed -n "s/^$1 //p" "$done_dir/record.txt" | head -n 1
}
odb=$(field database)
sdc=$(field constraints | sed 's/ and .*//')
limits=$(field limits)
cases=$(field workload)
period_ps=$(sed -n '1s/.* at \([0-9]*\) ps$/\1/p' "$done_dir/record.txt")
period_ns=$(awk -v p="$period_ps" 'BEGIN { printf "%g", p / 1000 }')
spef=$(field parasitics_file)
[ "$spef" != "none, estimated" ] || spef=""
grep -q "^port_skew_ss_clk_ps " "$done_dir/record.txt" || {
  echo "record negative: FAIL  $done_dir is a record without a clock tree"
  exit 1
}
assemble() {
  python3 scripts/grade_record.py assemble --out "$work/copy" --odb "$odb" --sdc "$sdc" --spef "$spef" \
    --cases "$cases" --limits "$limits" --period-ns "$period_ns"
}
fresh_copy() {
  rm -rf "$work/copy"
  mkdir -p "$work/copy/power"
  cp "$done_dir"/{func.log,scan_shift.log,power.log,times.txt} "$work/copy/"
  cp "$done_dir/power/summary.txt" "$work/copy/power/"
}

# Check that the intact copy gives the same record
fresh_copy
if assemble > "$work/intact.log" 2>&1 && cmp -s "$work/copy/record.txt" "$done_dir/record.txt"; then
  echo "record negative: pass  the intact copy gives the same record"
else
  echo "record negative: FAIL  the intact copy does not give the same record"
  tail -n 5 "$work/intact.log"
  failures=$((failures + 1))
fi

# Take out one section at a time
cut_lines() {
  local file=$1 pattern=$2
  fresh_copy
  grep -v -- "$pattern" "$done_dir/$file" > "$work/copy/$file"
}
cut_lines func.log "^record: setup_ss_func_"
expect_fail no_setup "no setup_ss_func_worst_ps line" assemble
cut_lines func.log "^record: Setup at SS by path class"
expect_fail no_setup_classes "no table 'Setup at SS by path class'" assemble
cut_lines func.log "^record: hold_ff_func_"
expect_fail no_func_hold "no hold_ff_func_worst_ps line" assemble
cut_lines func.log "^record: Cells by class"
expect_fail no_cell_classes "no table 'Cells by class'" assemble
cut_lines func.log "^record: port_skew_ff_clk_ps"
expect_fail no_port_skew "no port_skew_ff_clk_ps line" assemble
cut_lines scan_shift.log "^record: hold_ff_scan_shift_"
expect_fail no_shift_hold "no hold_ff_scan_shift_worst_ps line" assemble
cut_lines scan_shift.log "^grade_record: scan_shift session done"
expect_fail unfinished_session "the session did not finish" assemble
cut_lines power.log "^POWER DONE"
expect_fail unfinished_power "the power estimate did not finish" assemble
cut_lines power/summary.txt "^hold buffers "
expect_fail power_classes_short "the classes add up to" assemble
cut_lines power/summary.txt "^class "
expect_fail no_power_classes "no table of the standard cells by class" assemble
cut_lines times.txt "^power "
expect_fail no_power_time "no time of power" assemble

echo "record negative: $failures failed"
[ $failures -eq 0 ]
