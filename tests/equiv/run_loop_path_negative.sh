#!/bin/bash
# Loop-path equivalence on a flipped select
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/equiv/loop_path_negative

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: $0 [--out folder]"; echo "FAIL: bad arguments"; exit 2 ;;
  esac
done
mkdir -p "$out"

# Flip the select in a copy of the patch
# The copy takes the pending bin's clamp where the current bin's belongs, so the integrator's next state differs
# whenever the ring holds a new IF bin that is not applied yet and the running sum is past a limit.
echo "== negative: flipping the current-bin select in a copy of eco/loop_path.patch"
bad_patch=$out/loop_path_flipped.patch
sed 's/^+      integrator_next = running_current;$/+      integrator_next = running_pending;/' \
  "$root/eco/loop_path.patch" > "$bad_patch"
changed=$(diff "$root/eco/loop_path.patch" "$bad_patch" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "the flip changed $changed lines of the patch, expected 1"
  echo "FAIL: no flipped patch to check"
  exit 1
fi
diff "$root/eco/loop_path.patch" "$bad_patch"

# Run the check, which must find unproven points
bash "$root/tests/equiv/run_loop_path_equiv.sh" --out "$out/run" --patch "$bad_patch" | tee "$out/run.log"
result=${PIPESTATUS[0]}
echo "the equivalence check ended with status $result"
if [ "$result" != 1 ] || ! grep -q "^FAIL: [0-9]* of [0-9]* points unproven" "$out/run.log"; then
  echo "FAIL: the check did not reject the flipped select"
  exit 1
fi
if ! grep -q "u_tracking_loop.integrator.d" "$out/run/reports/status.txt"; then
  echo "FAIL: the check failed, but not at the integrator's next state"
  exit 1
fi
echo "PASS: the flipped select leaves the integrator's next state unproven"
