#!/bin/bash
# Loop-path equivalence of the speed grade
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/equiv/loop_path
loop_patch=$root/eco/loop_path.patch
base_patches="eco/bin_quant_rounding.patch eco/no_estimate_word.patch"

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --patch) loop_patch=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: $0 [--out folder] [--patch loop-path patch]"; echo "FAIL: bad arguments"; exit 2 ;;
  esac
done

# Exit with 2 when the check cannot run
# An unproven point exits with 1, so that a negative run can tell the two apart.
fail_setup() {
  echo "$1"
  echo "FAIL: the equivalence check could not run"
  exit 2
}

# Build both trees from the committed tree and the working tree's patches
echo "== equiv: building the trees in $out"
rm -rf "$out/gold" "$out/gate" "$out/reports"
mkdir -p "$out/gold" "$out/gate" "$out/reports" || fail_setup "cannot create $out"
(cd "$root" && git archive HEAD) | tar -x -C "$out/gold" || fail_setup "git archive failed"
for patch in $base_patches; do
  echo "applying $patch to both trees"
  (cd "$out/gold" && patch -p1 -s < "$root/$patch") || fail_setup "$patch does not apply"
done
(cd "$out/gold" && tar -c .) | tar -x -C "$out/gate" || fail_setup "cannot copy the tree"
echo "applying $loop_patch to the three-patch tree"
(cd "$out/gate" && patch -p1 < "$loop_patch") || fail_setup "$loop_patch does not apply"

# Prove the points
echo "== equiv: proving, log in $out/equiv.log"
start=$(date +%s)
EQUIV_GOLD=$out/gold EQUIV_GATE=$out/gate EQUIV_REPORTS=$out/reports \
  timeout 3600 yosys -c "$root/tests/equiv/loop_path_equiv.tcl" 2>&1 | tee "$out/equiv.log" | grep --line-buffered "^equiv: "
result=${PIPESTATUS[0]}
echo "yosys ended with status $result after $(( $(date +%s) - start )) s"

# Read the status
status=$out/reports/status.txt
if [ ! -s "$status" ]; then
  grep -E "ERROR" "$out/equiv.log" | head -5
  fail_setup "no status in $status"
fi
found=$(sed -nE 's/.*Found ([0-9]+) \$equiv cells.*/\1/p' "$status")
proven=$(sed -nE 's/.*Of those cells ([0-9]+) are proven and [0-9]+ are unproven.*/\1/p' "$status")
unproven=$(sed -nE 's/.*Of those cells [0-9]+ are proven and ([0-9]+) are unproven.*/\1/p' "$status")
if [ -z "$found" ] || [ -z "$proven" ] || [ -z "$unproven" ]; then
  fail_setup "cannot parse $status"
fi
echo "points: $found, proved: $proven, unproven: $unproven"

# Every output bit of the cut must be a point
kinds=$(sed -nE 's/^equiv: points by kind: ([0-9]+) flop next-state bits, ([0-9]+) flop clocks, ([0-9]+) asynchronous reset bits, ([0-9]+) macro input bits, ([0-9]+) output bits$/\1 \2 \3 \4 \5/p' "$out/equiv.log")
if [ -z "$kinds" ]; then
  fail_setup "no count of points by kind in $out/equiv.log"
fi
expected=$(echo $kinds | awk '{ print $1 + $2 + $3 + $4 + $5 }')
if [ "$expected" != "$found" ]; then
  fail_setup "$found points, but the cut has $expected output bits"
fi

if [ "$unproven" -gt 0 ]; then
  grep "Unproven" "$status" | head -20
  echo "FAIL: $unproven of $found points unproven"
  exit 1
fi
if [ $result -ne 0 ] || [ "$proven" -ne "$found" ] || [ "$found" -eq 0 ]; then
  grep -E "ERROR" "$out/equiv.log" | head -5
  fail_setup "yosys status $result with $proven of $found points proved"
fi
echo "PASS: $proven of $found points proved, the three-patch RTL matches the two-patch RTL register for register"
