#!/bin/bash
# Committed 889 ps cases against the generator
set -u
cd "$(dirname "$0")/../.."
out=${CASES_REGENERATE_DIR:-build/bench/cases_regenerate}

if [ ! -f tests/cases/period_ps.txt ]; then
  echo "cases_regenerate: missing tests/cases/period_ps.txt"
  echo "CASES REGENERATE FAIL"
  exit 1
fi

# Generate the set into a scratch folder
rm -rf "$out" && mkdir -p "$out" || { echo "cases_regenerate: cannot write $out"; echo "CASES REGENERATE FAIL"; exit 1; }
echo "cases_regenerate: generating the 889 ps cases into $out/cases, log in $out/gen_cases.log"
if ! timeout 600 python3 model/gen_cases.py --period-ns 0.889 --output "$out/cases" > "$out/gen_cases.log" 2>&1; then
  tail -n 20 "$out/gen_cases.log"
  echo "cases_regenerate: the generator failed"
  echo "CASES REGENERATE FAIL"
  exit 1
fi
echo "cases_regenerate: $(find "$out/cases" -name info.hex | wc -l) cases generated"

# Compare byte for byte
# The sets of other periods below tests/cases/ are left out, because they come from patched copies of the tree.
echo "cases_regenerate: comparing with tests/cases"
if diff -r -x 'period_*ps' tests/cases "$out/cases" > "$out/diff.txt"; then
  echo "cases_regenerate: $(find tests/cases -path 'tests/cases/period_*ps' -prune -o -type f -print | wc -l) files equal"
  echo "CASES REGENERATE PASS"
  exit 0
fi
head -n 20 "$out/diff.txt"
echo "cases_regenerate: tests/cases differs from the generator's output, full list in $out/diff.txt"
echo "CASES REGENERATE FAIL"
exit 1
