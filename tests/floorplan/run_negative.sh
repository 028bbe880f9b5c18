#!/bin/bash
# Floorplan check on a database with a changed outline, and on one with a gated macro clock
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
else
  echo "run_negative: FAIL  the floorplan check stopped without naming the outline"
  grep "FAIL" "$out/check.log" | head -5
  exit 1
fi

echo "run_negative: putting a clock gate on a macro clock of $start"
if ! BAD_START=$start BAD_DIR=$out openroad -exit -no_init -threads 2 tests/floorplan/make_gated_macro_clock.tcl > "$out/make_gated.log" 2>&1; then
  echo "run_negative: FAIL  could not gate a macro clock"
  exit 1
fi
echo "run_negative: checking the gated macro clock"
if CHECK_ODB=$out/gated_macro_clock.odb CHECK_START=$floorplan CHECK_CHAINS=0 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > "$out/check_gated.log" 2>&1; then
  echo "run_negative: FAIL  the floorplan check passed a gated macro clock"
  exit 1
fi
if grep -q "check_floorplan: FAIL  .*clock traced to ICGx1_ASAP7_75t_R bad_macro_clock_gate" "$out/check_gated.log"; then
  echo "run_negative: pass  rejected: $(grep 'check_floorplan: FAIL  .*clock traced to ICG' "$out/check_gated.log")"
  exit 0
fi
echo "run_negative: FAIL  the floorplan check stopped without naming the gated macro clock"
grep "FAIL" "$out/check_gated.log" | head -5
exit 1
