#!/usr/bin/env bash
# Landing checks of Claytonia-DDC
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-4}"
build=build/ddc
scratch=build/ci
mkdir -p "$scratch"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
  fi
}

# Tools
need_tools() {
  local missing=0
  for tool in openroad yosys verilator iverilog signoff python3 make sha256sum; do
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

# Lock, design, bench, coverage and mutants
step "signoff lock,design,bench,coverage,mutants" \
  signoff run signoff/ddc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# No control output unknown after reset, in four-state simulation
step "four-state check" bash tests/xcheck/run_xcheck.sh

# Flow through global placement, with its own checks
step "flow to global placement" make gplace THREADS="$threads"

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
step "check_floorplan" make check CHECK_ODB="$build/gplace.odb" CHECK_CHAINS=0 THREADS="$threads"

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

# SLVT share and bin_quant stage slack, and the same check on bad databases
step "check_targets" env CHECK_ODB="$build/gplace.odb" openroad -exit -no_init -threads "$threads" scripts/check_targets.tcl
step "check_targets rejects bad databases" env TARGETS_START="$build/gplace.odb" BUILD_DIR="$scratch" \
  bash tests/targets/run_negative.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
