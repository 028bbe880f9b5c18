#!/bin/bash
# Timing count of the delivered database at 800 ps
set -u
cd "$(dirname "$0")/.."
out=${COUNT_OUT:-build/fast/count}
threads=${THREADS:-4}
status=0

for file in build/metal/final.odb build/signoff_metal/report.json build/signoff_metal/timing/func/SS/sta.tcl; do
  [ -f "$file" ] || { echo "fast_count: missing $file"; echo "COUNT FAIL"; exit 1; }
done
rm -rf "$out" && mkdir -p "$out/replay" || { echo "fast_count: cannot write $out"; echo "COUNT FAIL"; exit 1; }

# Run one session, its log beside the reports
session() {
  local log=$1
  shift
  echo "fast_count: session $(basename "$log" .log) started"
  if env "$@" THREADS="$threads" openroad -no_splash -no_init -exit -threads "$threads" scripts/fast_count.tcl \
    > "$log" 2>&1; then
    echo "fast_count: session $(basename "$log" .log) done"
  else
    tail -n 5 "$log"
    echo "fast_count: session $(basename "$log" .log) FAILED"
    return 1
  fi
}

# Count and swap at SS, then apply the swaps in the other sessions, two at a time
session "$out/func_SS.log" COUNT_OUT="$out" || { echo "COUNT FAIL"; exit 1; }
swaps=$out/swaps.tsv
session "$out/func_FF.log" COUNT_CORNER=FF COUNT_OUT="$out" COUNT_SWAPS="$swaps" & first=$!
session "$out/scan_shift_SS.log" COUNT_MODE=scan_shift COUNT_OUT="$out" COUNT_SWAPS="$swaps" & second=$!
wait $first || status=1
wait $second || status=1
session "$out/scan_shift_FF.log" COUNT_MODE=scan_shift COUNT_CORNER=FF COUNT_OUT="$out" COUNT_SWAPS="$swaps" & first=$!
session "$out/power_SS.log" COUNT_MODE=power COUNT_OUT="$out" COUNT_SWAPS="$swaps" & second=$!
wait $first || status=1
wait $second || status=1
session "$out/func_TT.log" COUNT_CORNER=TT COUNT_OUT="$out" COUNT_SWAPS="$swaps" & first=$!
session "$out/replay/func_SS.log" COUNT_OUT="$out/replay" COUNT_SWAPS="$swaps" & second=$!
wait $first || status=1
wait $second || status=1
[ $status -eq 0 ] || { echo "COUNT FAIL"; exit 1; }

# Price the swaps and write the tables
python3 scripts/fast_count.py "$out" --replay "$out/replay" > "$out/summary.log" 2>&1 \
  || { tail -n 5 "$out/summary.log"; echo "COUNT FAIL"; exit 1; }
echo "fast_count: tables in $out"
echo "COUNT DONE"
