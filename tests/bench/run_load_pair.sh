#!/bin/bash
# Two-load bench run on a patched copy
# Sign-off takes at most twelve bench runs, and the copies of the metal-only change and the speed grade hold twelve
# locked runs, so their load_pair run is played here, on the same bench and the copy's RTL. With --negative the run is
# repeated on the copy's RTL with the pending initial load no longer kept, which must fail.
set -u
cd "$(dirname "$0")/../.."
root=.
period_ns=0.889
out=build/bench/load_pair
negative=0
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$2; shift 2 ;;
    --period-ns) period_ns=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --negative) negative=1; shift ;;
    *) echo "load_pair: unknown argument $1"; echo "LOAD PAIR FAIL"; exit 1 ;;
  esac
done
root=$(cd "$root" 2>/dev/null && pwd) || { echo "load_pair: no copy $root"; echo "LOAD PAIR FAIL"; exit 1; }
period_ps=$(python3 -c "import sys; print(round(float(sys.argv[1]) * 1000))" "$period_ns")
cases=$root/tests/cases
[ "$period_ps" = 889 ] || cases=$cases/period_${period_ps}ps
mkdir -p "$out" || { echo "load_pair: cannot write $out"; echo "LOAD PAIR FAIL"; exit 1; }
out=$(cd "$out" && pwd)

# Collect the copy's sources
# A relocated copy names its files from the project's root, an unrelocated one from its own root.
mapfile -t files < <(python3 - "$root" <<'PY'
import json, os, sys
root = sys.argv[1]
for name in json.load(open(os.path.join(root, "design.json")))["files"]:
    inside = os.path.join(root, name)
    print(inside if os.path.exists(inside) else os.path.abspath(name))
PY
)
for file in "${files[@]}" "$root/tb/ddc_tb.sv" "$cases/period_ps.txt" "$cases/load_pair/info.hex"; do
  if [ ! -f "$file" ]; then
    echo "load_pair: missing $file"
    echo "LOAD PAIR FAIL"
    exit 1
  fi
done
if ! grep -q '"+case=no_estimate"' "$root/design.json" || grep -q '"+case=load_pair"' "$root/design.json"; then
  echo "load_pair: $root/design.json is not a patched copy that leaves load_pair to this script"
  echo "LOAD PAIR FAIL"
  exit 1
fi

# Build the bench and play the case
# $1 build name, $2 expected verdict (PASS or FAIL), then the RTL files
play() {
  local name=$1 verdict=$2 log=$out/$1.log
  shift 2
  echo "load_pair: building the bench for $name on $# RTL files, log in $out/$name.build.log"
  rm -rf "$out/$name.obj"
  if ! timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module ddc_tb --Mdir "$out/$name.obj" -o bench "$@" "$root"/sim/*.v "$root/tb/ddc_tb.sv" \
      > "$out/$name.build.log" 2>&1 || [ ! -x "$out/$name.obj/bench" ]; then
    tail -n 20 "$out/$name.build.log"
    echo "load_pair: FAIL  the bench for $name did not build"
    return 1
  fi
  echo "load_pair: playing load_pair at $period_ps ps from $cases"
  (cd "$root" && timeout 300 "$out/$name.obj/bench" +case=load_pair "+cases=$cases" "+period_ns=$period_ns") > "$log" 2>&1
  grep '^ddc_tb: checked' "$log"
  local seen
  seen=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$verdict" = PASS ] && [ "$seen" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "load_pair: pass  $name passed"
  elif [ "$verdict" = FAIL ] && [ "$seen" = "BENCH FAIL" ] && grep -q 'mismatch' "$log"; then
    echo "load_pair: pass  $name failed as it must: $(grep -m 1 '^ddc_tb: checked' "$log")"
  else
    tail -n 5 "$log"
    echo "load_pair: FAIL  $name gave '${seen:-no verdict}', expected BENCH $verdict"
    return 1
  fi
}

status=0
play mended PASS "${files[@]}" || status=1

# Drop the kept initial load from a copy of the copy's ring settings
if [ $negative -eq 1 ]; then
  mutated=()
  for file in "${files[@]}"; do
    if [ "$(basename "$file")" = ring_settings.sv ]; then
      sed 's/^  assign keep_init = .*;$/  assign keep_init = 1'"'"'b0;/' "$file" > "$out/ring_settings.sv"
      if cmp -s "$file" "$out/ring_settings.sv"; then
        echo "load_pair: FAIL  no keep_init assignment to drop in $file"
        status=1
      fi
      file=$out/ring_settings.sv
    fi
    mutated+=("$file")
  done
  play without_kept_load FAIL "${mutated[@]}" || status=1
fi

if [ $status -eq 0 ]; then
  echo "LOAD PAIR PASS"
else
  echo "LOAD PAIR FAIL"
fi
exit $status
