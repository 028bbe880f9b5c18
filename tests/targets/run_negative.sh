#!/bin/bash
# Target check on bad databases
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/ddc}
start=${TARGETS_START:-$build/placed.odb}
out=$build/targets_negative
mkdir -p "$out"
status=0

for kind in all_slvt quant_far; do
  echo "run_negative: making $kind from $start"
  if ! BAD_START=$start BAD_KIND=$kind BAD_DIR=$out openroad -exit -no_init -threads 2 tests/targets/make_bad_database.tcl > "$out/$kind.make.log" 2>&1; then
    echo "run_negative: FAIL  could not make $kind"; status=1; continue
  fi
  echo "run_negative: checking $kind"
  if CHECK_ODB=$out/$kind.odb openroad -exit -no_init -threads 2 scripts/check_targets.tcl > "$out/$kind.check.log" 2>&1; then
    echo "run_negative: FAIL  the target check passed $kind"; status=1
  elif grep -q "check_targets: FAIL" "$out/$kind.check.log"; then
    echo "run_negative: pass  rejected $kind: $(grep 'check_targets: FAIL' "$out/$kind.check.log" | head -n 1)"
  else
    echo "run_negative: FAIL  the target check stopped on $kind without a verdict"; status=1
  fi
done

exit $status
