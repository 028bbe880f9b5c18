#!/bin/bash
# Floorplan check on a database with a changed outline
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/ddc}
start=${OUTLINE_START:-$build/gplace.odb}
floorplan=${OUTLINE_FLOORPLAN:-$build/floorplan.odb}
out=$build/outline_negative
mkdir -p "$out"

echo "run_negative: widening the outline of $start"
if ! BAD_START=$start BAD_DIR=$out openroad -exit -no_init -threads 2 tests/floorplan/make_changed_outline.tcl > "$out/make.log" 2>&1; then
  echo "run_negative: FAIL  could not make the changed outline"
  exit 1
fi
echo "run_negative: checking the changed outline"
if CHECK_ODB=$out/changed_outline.odb CHECK_START=$floorplan CHECK_CHAINS=0 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > "$out/check.log" 2>&1; then
  echo "run_negative: FAIL  the floorplan check passed a changed outline"
  exit 1
fi
if grep -q "check_floorplan: FAIL  die " "$out/check.log" && grep -q "check_floorplan: FAIL  core " "$out/check.log"; then
  echo "run_negative: pass  rejected: $(grep 'check_floorplan: FAIL  die ' "$out/check.log")"
  exit 0
fi
echo "run_negative: FAIL  the floorplan check stopped without naming the outline"
grep "FAIL" "$out/check.log" | head -5
exit 1
