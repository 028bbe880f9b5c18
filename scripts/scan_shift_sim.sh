#!/bin/bash
# Scan shift simulation of claytonia_ddc

set -u
cd "$(dirname "$0")/.."
odb=build/ddc/placed.odb
# The ring clock lags clk by a quarter period, as a later ring clock tree would, which is the case that the lockup
# latch exists for. With both edges at once, a zero-delay simulation shifts correctly even without the latch.
ring_default=2500
ring_delay=$ring_default
breakage=""
scan_en_fault=""
seed=1
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=${2:-}; shift 2 ;;
    --ring-delay) ring_delay=${2:-}; shift 2 ;;
    --break) breakage=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    --scan-en-fault) scan_en_fault=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    *)
      echo "usage: $0 [--odb DATABASE] [--ring-delay PS] [--break cut|swap|lockup] [--seed N]"
      echo "       [--scan-en-fault early|late] [--work FOLDER]"
      echo "SCAN FAIL"
      exit 2
      ;;
  esac
done

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

# Check the inputs
for tool in openroad yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$odb" ] || fail "no database $odb (run make first)"
case $breakage in
  "" | cut | swap | lockup) ;;
  *) fail "unknown break '$breakage'" ;;
esac
case $scan_en_fault in
  "" | early | late) ;;
  *) fail "unknown scan_en fault '$scan_en_fault'" ;;
esac
# Keep the ring clock's edge ahead of the strobe, which comes 7 ns after the clk edge.
if ! [[ $ring_delay =~ ^[0-9]+$ ]] || [ "$ring_delay" -ge 7000 ]; then
  fail "ring clock delay must be 0 to 6999 ps, not '$ring_delay'"
fi

# Pick and empty the work folder
# A folder given with --work is emptied only if it is empty or was a scan work folder before, to avoid deleting the
# wrong tree on a mistyped path.
if [ -z "$work" ]; then
  name=$(basename "$odb" .odb)
  work=build/scan_sim/$name${breakage:+_break_$breakage}${scan_en_fault:+_scan_en_$scan_en_fault}
  [ "$ring_delay" = "$ring_default" ] || work=${work}_ring$ring_delay
elif [ -e "$work" ] && ! { [ -f "$work/netlist.log" ] || [ -z "$(ls -A "$work")" ]; }; then
  fail "work folder $work holds other files"
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan: database $odb, ring clock $ring_delay ps behind clk, work in $work"

# Write the netlist
start=$(date +%s)
echo "scan: writing the netlist"
SCAN_ODB=$odb SCAN_DIR=$work timeout 600 openroad -exit -no_init -threads 1 scripts/scan_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "netlist not written"; }
grep "^scan netlist:" "$work/netlist.log"

# Build the cell models from the Liberty
echo "scan: building the cell models"
python3 tests/scan/scan_chains.py models "$work" || fail "cell models incomplete"
yosys -q -l "$work/cell_models.log" -s "$work/cell_models.ys" > /dev/null 2>&1 \
  || { tail -20 "$work/cell_models.log"; fail "Yosys could not read the Liberty"; }
yosys -q -l "$work/macro_stubs.log" -s "$work/macro_stubs.ys" > /dev/null 2>&1 \
  || { tail -20 "$work/macro_stubs.log"; fail "Yosys could not write the macro stubs"; }
models=("$work/cell_models.v" "$work/clock_gates.v" "$work/macro_stubs.v")
missing=0
while read -r cell count; do
  if ! grep -q "^module $cell(" "${models[@]}"; then
    echo "scan: no model for $cell ($count cells)"
    missing=1
  fi
done < "$work/cells.txt"
[ $missing -eq 0 ] || fail "cell models missing"

# Check the scan cells alone
echo "scan: checking the scan flop, lockup latch and clock gate models"
iverilog -g2005 -o "$work/cells.vvp" -s scan_cells_tb tests/scan/scan_cells_tb.v "${models[@]:0:2}" \
  > "$work/cells_build.log" 2>&1 || { tail -20 "$work/cells_build.log"; fail "cell check did not build"; }
timeout 60 vvp -n "$work/cells.vvp" > "$work/cells.log" 2>&1
grep "^scan_cells_tb:" "$work/cells.log"
grep -qx "scan_cells_tb: PASS" "$work/cells.log" || fail "cell models do not behave as the Liberty says"

# Damage a chain for the failing run
if [ -n "$breakage" ]; then
  cp "$work/netlist.v" "$work/netlist_intact.v"
  python3 tests/scan/scan_chains.py break "$work" "$breakage" || fail "could not break a chain"
fi

# Trace the chains and write the stimulus
echo "scan: tracing the chains from scan_out"
python3 tests/scan/scan_chains.py trace "$work" --seed "$seed" || fail "chains not traced"
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$work/chains.json")

# Shift through every chain at once
echo "scan: compiling the netlist in Icarus"
iverilog -g2005 -o "$work/shift.vvp" -s scan_shift_tb -P scan_shift_tb.CYCLES="$cycles" \
  -P scan_shift_tb.RING_DELAY="$ring_delay" tests/scan/scan_shift_tb.v "$work/netlist.v" "${models[@]}" \
  > "$work/shift_build.log" 2>&1 || { tail -20 "$work/shift_build.log"; fail "netlist did not compile"; }
echo "scan: shifting $cycles cycles"
timeout 1800 vvp -n "$work/shift.vvp" +stimulus="$work/stimulus.mem" +response="$work/response.txt" \
  ${scan_en_fault:++scan_en_fault=$scan_en_fault} 2>&1 | tee "$work/shift.log" | grep "^scan_shift_tb:"
status=${PIPESTATUS[0]}
if grep -q "^scan_shift_tb: FAIL  scan_en_protocol" "$work/shift.log"; then
  fail "the stimulus breaks the scan_en protocol"
fi
grep -q "^scan_shift_tb: done" "$work/shift.log" || fail "simulation did not finish"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"

# Compare each chain's output with its trace
if python3 tests/scan/scan_chains.py check "$work"; then
  echo "scan: finished in $(( $(date +%s) - start )) s"
  echo "SCAN PASS"
else
  echo "scan: finished in $(( $(date +%s) - start )) s"
  echo "SCAN FAIL"
  exit 1
fi
