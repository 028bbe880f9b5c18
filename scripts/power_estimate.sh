#!/bin/bash
# Power estimate of claytonia_ddc on the sustained workload

set -u -o pipefail
cd "$(dirname "$0")/.."
odb=build/ddc/cts.odb
out=""
period_ns=0.889
sdc=constraints/func.sdc
limits=signoff/ddc.limits.toml
cases=""
threads=${THREADS:-4}
if ! [[ $threads =~ ^[1-4]$ ]]; then
  threads=4
fi
while [ $# -gt 0 ]; do
  case $1 in
    --odb | --out | --period-ns | --sdc | --limits | --cases)
      if [ $# -lt 2 ]; then
        echo "power: $1 needs a value"
        echo "POWER FAIL"
        exit 2
      fi
      case $1 in
        --odb) odb=$2 ;;
        --out) out=$2 ;;
        --period-ns) period_ns=$2 ;;
        --sdc) sdc=$2 ;;
        --limits) limits=$2 ;;
        --cases) cases=$2 ;;
      esac
      shift 2
      ;;
    *)
      echo "usage: $0 [--odb DATABASE] [--out DIR] [--period-ns NS --sdc FILE --limits FILE --cases SET]"
      echo "POWER FAIL"
      exit 2
      ;;
  esac
done

fail() {
  echo "power: $*"
  echo "POWER FAIL"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys verilator make python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
bench=tb/ddc_tb.sv
# Take the case set of the clk period, as the bench does
period_ps=$(awk -v p="$period_ns" 'BEGIN { if (p + 0 > 0) printf "%d", p * 1000 + 0.5 }')
[ -n "$period_ps" ] || fail "--period-ns $period_ns is not a period"
case_args=()
if [ -n "$cases" ]; then
  case_dir=${cases%/}/workload
  case_args=(+cases="${cases%/}/")
elif [ "$period_ps" = 889 ]; then
  case_dir=tests/cases/workload
else
  case_dir=tests/cases/period_${period_ps}ps/workload
fi
macro_models=(sim/fakeram7_64x21.v sim/fakeregfile_64x64.v)
for file in "$odb" "$bench" "$case_dir/info.hex" "$case_dir/exp_clk.hex" "${macro_models[@]}" "$sdc" \
  "$limits" tests/scan/scan_chains.py scripts/scan_netlist.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
name=$(basename "$odb" .odb)
work=${out:-build/power/$name}
mkdir -p "$work" || fail "cannot write $work"
rm -rf "$work/obj"
rm -f "$work"/{netlist.v,netlist.log,cells.txt,liberty.txt,cell_models.v,clock_gates.v,power_models.v,trace.vlt} \
  "$work"/{start.saif,end.saif,window.saif,bench.log,report.log,report_power.txt,summary.txt}
echo "power: database $odb, work in $work"
echo "power: clk at $period_ps ps, cases in $(dirname "$case_dir"), constraints $sdc"
start_time=$(date +%s)

# Write the netlist
step_time=$(date +%s)
SCAN_ODB=$odb SCAN_DIR=$work timeout 600 openroad -exit -no_init -threads 1 scripts/scan_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "netlist not written"; }
sed -n 's/^scan netlist: /power: netlist, /p' "$work/netlist.log"

# Build the cell models from the Liberty
python3 tests/scan/scan_chains.py models "$work" | sed 's/^models: /power: /' \
  || fail "cell models incomplete"
yosys -q -l "$work/cell_models.log" -s "$work/cell_models.ys" > /dev/null 2>&1 \
  || { tail -20 "$work/cell_models.log"; fail "Yosys could not read the Liberty"; }
python3 scripts/power_activity.py models "$work" || fail "cell models missing"
echo "power: netlist and models in $(( $(date +%s) - step_time )) s"

# Find the steady window from the case's expected output
window=$(python3 scripts/power_activity.py window "$bench" "$case_dir" --period-ps "$period_ps") || { echo "$window"; fail "no steady window"; }
read -r from_ps to_ps checked_ps <<< "$window"
[[ ${checked_ps:-} =~ ^[0-9]+$ ]] || fail "no steady window in $case_dir"
from_ns=$(awk -v t="$from_ps" 'BEGIN { printf "%.3f", t / 1000 }')
to_ns=$(awk -v t="$to_ps" 'BEGIN { printf "%.3f", t / 1000 }')
echo "power: steady window $from_ns to $to_ns ns, from the expected output of $case_dir"

# Compile the workload bench on the netlist
# Gate optimization stays off, because with it Verilator 5.046 stops with an internal error in V3Localize once
# this netlist is traced.
step_time=$(date +%s)
python3 scripts/power_activity.py config "$bench" "$work/netlist.v" "$work/trace.vlt" || fail "no trace configuration"
echo "power: compiling the netlist in Verilator"
verilator --cc --exe --build -j "$threads" --timing --timescale 1ns/1ps \
  --trace-saif --trace-underscore --no-trace-params -fno-gate \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --prefix Vbench --top-module ddc_tb -o bench --Mdir "$work/obj" \
  "$work/trace.vlt" "$PWD/scripts/power_bench.cpp" "$bench" "$work/netlist.v" "$work/power_models.v" \
  "${macro_models[@]}" > "$work/build.log" 2>&1 \
  || { grep -m 10 -i error "$work/build.log"; fail "bench did not compile"; }
[ -x "$work/obj/bench" ] || fail "bench did not compile"
echo "power: compiled in $(( $(date +%s) - step_time )) s"

# Record the activity up to the window's start and up to its end
step_time=$(date +%s)
echo "power: running the workload"
timeout 600 "$work/obj/bench" +case=workload +period_ns="$period_ns" "${case_args[@]}" +power_saif="$work/start.saif" +power_until_ps="$from_ps" +power_stop \
  > "$work/bench_start.log" 2>&1 || { tail -5 "$work/bench_start.log"; fail "run to the window's start failed"; }
timeout 1200 "$work/obj/bench" +case=workload +period_ns="$period_ns" "${case_args[@]}" +power_saif="$work/end.saif" +power_until_ps="$to_ps" \
  > "$work/bench.log" 2>&1 || { tail -5 "$work/bench.log"; fail "workload run failed"; }
grep -E "^(FIGURE|BENCH)|mismatches$" "$work/bench.log" | tail -n 6 | sed 's/^/power: bench, /'
grep -qx "BENCH PASS" "$work/bench.log" || fail "the netlist fails the workload bench"
echo "power: ran in $(( $(date +%s) - step_time )) s"
rm -rf "$work/obj"

# Hold the bench's own window to the one recorded
# Before reset the output flops hold Verilator's zero initial state, which can read as a marker on the first line.
# The bench then reports an earlier start, which is accepted while it lies before the first checked line.
bench_from=$(sed -n 's/^FIGURE steady_start_ns //p' "$work/bench.log")
bench_to=$(sed -n 's/^FIGURE steady_end_ns //p' "$work/bench.log")
[ "$bench_to" = "$to_ns" ] || fail "the bench's steady end is $bench_to ns, the window's $to_ns ns"
if [ "$bench_from" != "$from_ns" ]; then
  if awk -v b="$bench_from" -v c="$checked_ps" 'BEGIN { exit !(b * 1000 < c) }'; then
    echo "power: the bench's steady start of $bench_from ns is an unreset output before the first checked line," \
      "window kept at $from_ns ns"
  else
    fail "the bench's steady start is $bench_from ns, the window's $from_ns ns"
  fi
fi
python3 scripts/power_activity.py subtract "$work/start.saif" "$work/end.saif" "$work/window.saif" \
  || fail "no SAIF for the window"
rm -f "$work/start.saif" "$work/end.saif"

# Estimate the power in OpenROAD
step_time=$(date +%s)
macro_mw=$(python3 scripts/power_activity.py macros "$limits") || fail "cannot read the macro powers"
POWER_ODB=$odb POWER_SDC=$sdc POWER_SAIF=$work/window.saif POWER_DIR=$work POWER_SCOPE=ddc_tb/dut POWER_FROM_PS=$from_ps \
  POWER_TO_PS=$to_ps POWER_MACRO_MW=$macro_mw timeout 1200 openroad -exit -no_init -threads "$threads" \
  scripts/power_report.tcl > "$work/report.log" 2>&1
status=$?
grep "^power:" "$work/report.log"
[ $status -eq 0 ] || { grep -m 5 -E "^Error|ERROR" "$work/report.log"; fail "OpenROAD failed"; }
[ -f "$work/summary.txt" ] || fail "no summary written"
echo "power: estimated in $(( $(date +%s) - step_time )) s"

# Judge the annotation and finish
share=$(sed -n 's/^pins_annotated .*, \([0-9.]*\)%$/\1/p' "$work/summary.txt")
[ -n "$share" ] || fail "no annotation share in the summary"
awk -v s="$share" 'BEGIN { exit !(s >= 50) }' || fail "only $share% of the cell pins annotated"
cell_power=$(sed -n 's/^cell_power_mw //p' "$work/summary.txt")
[ -n "$cell_power" ] || fail "no cell power in the summary"
echo "power: finished in $(( $(date +%s) - start_time )) s"
echo "power: cell_power_mw $cell_power"
echo "POWER DONE"
