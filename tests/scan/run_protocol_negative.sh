#!/bin/bash
# Scan shift simulation on a stimulus that breaks the scan_en protocol
set -u
cd "$(dirname "$0")/../.."
odb=${SCAN_ODB:-build/ddc/final.odb}
out=${OUT_DIR:-build/scan_sim/protocol_negative}
status=0

fail() {
  echo "run_protocol_negative: FAIL  $*"
  status=1
}

[ -f "$odb" ] || { fail "no database $odb"; exit 1; }
mkdir -p "$out"

# Run the intact stimulus and both faults side by side
# Each run has its own work folder, because the simulation empties its folder when it starts.
declare -A pids
for kind in intact early late; do
  fault=()
  [ "$kind" = intact ] || fault=(--scan-en-fault "$kind")
  echo "run_protocol_negative: starting the $kind run on $odb"
  bash scripts/scan_shift_sim.sh --odb "$odb" --work "$out/$kind" "${fault[@]}" > "$out/$kind.log" 2>&1 &
  pids[$kind]=$!
done

# Check the intact run
wait "${pids[intact]}"
result=$?
if [ $result -ne 0 ] || ! grep -qx "SCAN PASS" "$out/intact.log"; then
  tail -5 "$out/intact.log"
  fail "the intact stimulus did not pass (status $result)"
elif ! grep -q "^scan_shift_tb: scan_en_protocol held" "$out/intact.log"; then
  fail "the intact run passed without a scan_en_protocol line"
else
  echo "run_protocol_negative: pass  intact: $(grep '^scan_shift_tb: scan_en_protocol held' "$out/intact.log")"
  grep "^scan: finished\|^check: [0-9]* of" "$out/intact.log" | sed 's/^/run_protocol_negative: intact  /'
fi

# Check that each fault fails on the assertion
for kind in early late; do
  wait "${pids[$kind]}"
  result=$?
  violation=$(grep "^scan_shift_tb: FAIL  scan_en_protocol:" "$out/$kind.log" | head -1)
  if [ $result -eq 0 ]; then
    fail "the simulation passed the $kind scan_en fault"
  elif [ -z "$violation" ] || ! grep -qx "SCAN FAIL" "$out/$kind.log"; then
    tail -5 "$out/$kind.log"
    fail "the $kind run failed without the scan_en_protocol assertion (status $result)"
  else
    echo "run_protocol_negative: pass  $kind rejected: $violation"
  fi
done

[ $status -eq 0 ] && echo "run_protocol_negative: PASS" || echo "run_protocol_negative: FAIL"
exit $status
