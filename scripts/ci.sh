#!/usr/bin/env bash
# Landing checks of Claytonia-DDC
set -u
cd "$(dirname "$0")/.."
build=build/ddc
scratch=build/ci
mkdir -p "$scratch"
passed=0
failed=0
ci_start=$(date +%s)

# Split the cores between the flow and the function checks
# The function checks run pinned to their own cores, because signoff sizes its pools by the cores it may use and
# would otherwise start one process a core. The flow keeps the pinned thread count of the recorded runs (4), because
# placement at another thread count gives another result; more threads barely shortened global placement anyway.
# CI_THREADS overrides it. The Makefile always passes THREADS, so that variable cannot be used here.
mapfile -t cpus < <(python3 -c 'import os; print("\n".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))))')
check_cores=$(( ${#cpus[@]} * 2 / 5 ))
[ "$check_cores" -ge 1 ] || check_cores=1
check_cpus=$(IFS=,; echo "${cpus[*]: -$check_cores}")
threads="${CI_THREADS:-4}"
[ "$threads" -ge 1 ] || threads=1
echo "ci: ${#cpus[@]} cores, function checks on CPUs $check_cpus, flow with $threads threads"

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "--- $name: pass, $seconds s"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL, $seconds s"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 start status
  shift
  echo "=== $name"
  start=$(date +%s)
  "$@"
  status=$?
  record "$name" "$status" $(( $(date +%s) - start ))
}

# Start a step in the background on the given CPUs, its output to a log and its status and time to LOG.status
background_on() {
  local cpus=$1 log=$2
  shift 2
  rm -f "$log" "$log.status"
  (
    start=$(date +%s)
    taskset -c "$cpus" "$@" > "$log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$log.status"
    exit "$status"
  ) &
  background_pids+=($!)
}
background() {
  background_on "$check_cpus" "$@"
}

# Wait for a background step and print its log
# A step that stopped without writing its status fails.
collect() {
  local name=$1 pid=$2 log=$3 status seconds
  wait "$pid"
  echo "=== $name (in the background, log in $log)"
  cat "$log" 2>/dev/null
  if ! read -r status seconds 2>/dev/null < "$log.status"; then
    echo "$name: stopped without a status"
    status=1
    seconds=$(( $(date +%s) - ci_start ))
  fi
  record "$name" "$status" "$seconds"
}

# Stop the background steps if CI itself is stopped
background_pids=()
stop_background() {
  local pid
  for pid in "${background_pids[@]}"; do
    pkill -TERM -P "$pid" 2>/dev/null
    kill "$pid" 2>/dev/null
  done
}
trap stop_background EXIT

# Tools
need_tools() {
  local missing=0
  for tool in openroad yosys verilator iverilog signoff python3 make sha256sum taskset; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  return $missing
}
step "tools" need_tools

# Bin-buffer bank mapping, exhaustively
step "bank conflicts" python3 model/check_banks.py

# The 889 ps cases come out of the model as committed
# The 800 ps set is regenerated and compared by make fast-source, in the level checks below.
step "case sets regenerate" bash tests/bench/run_cases_regenerate.sh

# The bench must refuse a period that its cases are not timed for
step "bench rejects a wrong period" bash tests/bench/run_period_negative.sh

# Start the function checks and the four-state check beside the flow
background "$scratch/signoff_functions.log" \
  signoff run signoff/ddc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
background "$scratch/four_state.log" bash tests/xcheck/run_xcheck.sh

# Constraints of the ECO levels and the speed grade, on their synthesized netlists, and the grade's function checks
# None of these levels is placed in CI, so each is judged on the netlist of its patched copy. These run on the cores
# that the function checks leave, beside the flow.
level_cpus=$(IFS=,; echo "${cpus[*]:0:$(( ${#cpus[@]} - check_cores ))}")
background_on "$level_cpus" "$scratch/early_levels.log" bash -c '
  make eco-synth &&
    signoff run signoff/ddc_eco.toml --early build/eco/synth.v --out build/signoff_early_eco &&
    make metal-synth &&
    signoff run signoff/ddc_metal.toml --early build/metal/synth.v --out build/signoff_early_metal &&
    make fast-synth &&
    signoff run signoff/ddc_fast.toml --early build/fast/synth.v --out build/signoff_early_fast &&
    signoff run signoff/ddc_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_fast &&
    bash tests/bench/run_load_pair.sh --root build/metal/src --out build/bench/load_pair_metal &&
    bash tests/bench/run_load_pair.sh --root build/fast/src --period-ns 0.8 --negative --out build/bench/load_pair_fast'

# Flow through the spare cells, with its own checks
step "flow to spare cells" make spares THREADS="$threads"

# Lock, design, bench, coverage and mutants
collect "signoff lock,design,bench,coverage,mutants" "${background_pids[0]}" "$scratch/signoff_functions.log"

# No control output unknown after reset, in four-state simulation
collect "four-state check" "${background_pids[1]}" "$scratch/four_state.log"

# Constraints of the ECO levels and the speed grade, the grade's function checks, and the two-load run of both copies
collect "signoff early, ddc_eco, ddc_metal and ddc_fast; ddc_fast lock,design,bench,coverage,mutants; load_pair on both copies" \
  "${background_pids[2]}" "$scratch/early_levels.log"
background_pids=()

# Constraints and taps on the placed database
step "signoff early" signoff run signoff/ddc.toml --early "$build/gplace.odb" --out build/signoff_early

# Feed points in the sign-off configuration match the grid
same_sources() {
  python3 - "$1" "$2" <<'PY'
import sys
generated = open(sys.argv[1]).read().strip()
config = open(sys.argv[2]).read()
same = bool(generated) and generated.replace("[power]\n", "", 1) in config
print("power sources: %d lines generated, %s" % (len(generated.splitlines()), "found in the configuration" if same else "DIFFERENT"))
sys.exit(0 if same else 1)
PY
}
step "power sources match the grid" same_sources "$build/power_sources.toml" signoff/ddc.toml

# Floorplan and scan targets
step "check_floorplan" make check CHECK_ODB="$build/spares.odb" CHECK_CHAINS=0 THREADS="$threads"

# The check must reject a stripped spare group and a used spare gate
step "check_floorplan rejects bad spare groups" env SPARES_ODB="$build/spares.odb" SPARES_FLOORPLAN="$build/floorplan.odb" \
  BUILD_DIR="$scratch" bash tests/floorplan/run_spares_negative.sh stripped used

# The check must reject a moved macro
moved_macro() {
  cp "$build/floorplan.odb" "$scratch/floorplan.odb" || return 1
  cat > "$scratch/move_macro.tcl" <<TCL
read_db $build/gplace.odb
foreach candidate [[ord::get_db_block] getInsts] {
  if {[[\$candidate getMaster] getName] eq "fakeram7_64x21"} {
    set inst \$candidate
    break
  }
}
\$inst setPlacementStatus PLACED
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x - [ord::microns_to_dbu 20]}] \$y
puts "moved [\$inst getName] 20 um west"
write_db $scratch/moved_macro.odb
TCL
  openroad -exit -no_init "$scratch/move_macro.tcl" >"$scratch/move_macro.log" 2>&1 || return 1
  if CHECK_ODB="$scratch/moved_macro.odb" openroad -exit -no_init scripts/check_floorplan.tcl >"$scratch/moved_macro_check.log" 2>&1; then
    echo "check_floorplan passed a moved macro"
    return 1
  fi
  # The failure must name the moved macro, not some other fault
  local moved
  moved=$(sed -n 's/^moved \(.*\) 20 um west$/\1/p' "$scratch/move_macro.log" | tr -d '\\')
  grep "FAIL" "$scratch/moved_macro_check.log" | head -5
  grep -qF "FAIL  $moved" "$scratch/moved_macro_check.log"
}
step "check_floorplan rejects a moved macro" moved_macro

# The check must reject a changed outline
step "check_floorplan rejects a changed outline and a gated macro clock" env OUTLINE_START="$build/gplace.odb" \
  OUTLINE_FLOORPLAN="$build/floorplan.odb" BUILD_DIR="$scratch" bash tests/floorplan/run_negative.sh

# SLVT share and bin_quant stage slack, and the same check on bad databases
step "check_targets" env CHECK_ODB="$build/gplace.odb" openroad -exit -no_init -threads "$threads" scripts/check_targets.tcl
step "check_targets rejects bad databases" env TARGETS_START="$build/gplace.odb" BUILD_DIR="$scratch" \
  bash tests/targets/run_negative.sh

echo "$passed passed, $failed failed in $(( $(date +%s) - ci_start )) s"
[ "$failed" -eq 0 ]
