#!/usr/bin/env bash
# Landing checks, one step a line; a step that can't run counts as failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

# Gate every signoff verdict: PASS, OPEN or PARTIAL pass here, FAIL and ERROR don't
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 12 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Model and sources
step model python3 -m pytest -q model
step signoff-slice-function signoff_step build/ci/slice_function signoff/btu_slice.toml --only lock,design,bench,coverage,mutants
step signoff-top-function signoff_step build/ci/top_function signoff/toccoa_btu.toml --only lock,design,bench,coverage,mutants

# Slice at full size through detailed routing, then the top through placement. The
# top's detailed route alone takes over 90 minutes on 8 cores, too long for CI.
slice_results=build/flow/btu_slice/results/asap7/btu_slice/base
top_results=build/flow/toccoa_btu/results/asap7/toccoa_btu/base
step flow-slice make -s finish-btu_slice
step def-slice make -s def-btu_slice-3_place def-btu_slice-6_final
step early-slice signoff_step build/ci/slice_early signoff/btu_slice.toml --early $slice_results/3_place.def
step floorplan-slice make -s check-floorplan-btu_slice
step layout-slice signoff_step build/ci/slice_layout signoff/btu_slice.toml --only placement,macros,grid,routing,slack
step equivalence-slice make -s equivalence-btu_slice
step scan-shift-slice make -s scan-shift-btu_slice
step reset-x-slice make -s reset-x-btu_slice
step views-slice make -s views-btu_slice
step flow-top make -s place-toccoa_btu
step def-top make -s def-toccoa_btu-3_place
step early-top signoff_step build/ci/top_early signoff/toccoa_btu.toml --early $top_results/3_place.def
step floorplan-top make -s check-floorplan-toccoa_btu

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
