#!/usr/bin/env bash
# Landing checks in two phases of lanes side by side; a step that can't run counts as failed
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
steps=build/ci/steps.txt
: > "$steps"

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  local result=passed
  "$@" || result=FAILED
  echo "=== $name: $result ($((SECONDS - start)) s)"
  echo "$result $name $((SECONDS - start))" >> "$steps"
}

# Gate a sign-off verdict: PASS, OPEN or PARTIAL pass here, FAIL and ERROR don't
signoff_step() {
  local out=$1
  local cores=$2
  shift 2
  signoff run "$@" --out "$out" -j "$cores" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

# One timing-heavy sign-off run at a time, whichever lane it is in: the early
# and slack checks of either level run STA at every mode and corner at once
# (up to about 3.4 GB a process). Two of them side by side with the top's
# routing check reached 42.7 of the machine's 47 GB, and a landing run lost its
# routing check to the kernel's out-of-memory kill. A step's time includes its
# wait for the lock.
heavy() {
  (
    flock 9
    "$@"
  ) 9> build/ci/heavy.lock
}

# Each line of a lane's output starts with the lane's name
lane() {
  local name=$1
  shift
  "$@" 2>&1 | sed -u "s/^/[$name] /"
}

slice_results=build/flow/btu_slice/results/asap7/btu_slice/base
top_results=build/flow/toccoa_btu/results/asap7/toccoa_btu/base

# Model and benches at both levels, 11 cores
function_checks() {
  step model python3 -m pytest -q model
  step fold-test python3 -m pytest -q tests/test_fold_gate_copies.py
  step function-slice signoff_step build/ci/slice_function 11 signoff/btu_slice.toml \
    --only lock,design,bench,coverage,mutants
  step function-top signoff_step build/ci/top_function 11 signoff/toccoa_btu.toml \
    --only lock,design,bench,coverage,mutants
}

# Slice through detailed routing and its abstract, 4 cores
slice_layout() {
  step synth-slice make -s synth-btu_slice
  step flow-slice make -s finish-btu_slice NUM_CORES=4
  step views-slice make -s views-btu_slice
}

# Top through detailed routing, 8 cores, then its router markers and slack
# against signoff/pending, in two sign-off runs side by side on 7 cores each,
# and the routed netlist's equivalence proof
top_layout() {
  step synth-top make -s synth-toccoa_btu
  step place-top make -s place-toccoa_btu NUM_CORES=8
  step def-top-place make -s def-toccoa_btu-3_place
  touch build/ci/top_placed
  step flow-top make -s finish-toccoa_btu NUM_CORES=8
  step def-top make -s def-toccoa_btu-6_final
  step routing-top signoff_step build/ci/top_routing 7 signoff/toccoa_btu.toml --only routing &
  step slack-top heavy signoff_step build/ci/top_slack 7 signoff/toccoa_btu.toml --only slack &
  step equivalence-top make -s equivalence-toccoa_btu &
  wait
}

# Checks of the placed top, which is there by the time the function checks
# end, then of the routed slice, 7 cores
layout_checks() {
  while [ ! -e build/ci/top_placed ]; do
    sleep 10
  done
  step early-top heavy signoff_step build/ci/top_early 7 signoff/toccoa_btu.toml --early $top_results/3_place.def
  step floorplan-top make -s check-floorplan-toccoa_btu

  step def-slice make -s def-btu_slice-3_place def-btu_slice-6_final
  step early-slice heavy signoff_step build/ci/slice_early 7 signoff/btu_slice.toml --early $slice_results/3_place.def
  step floorplan-slice make -s check-floorplan-btu_slice
  step layout-slice heavy signoff_step build/ci/slice_layout 7 signoff/btu_slice.toml \
    --only placement,macros,grid,routing,slack
  step equivalence-slice make -s equivalence-btu_slice
  step scan-shift-slice make -s scan-shift-btu_slice
  step reset-x-slice make -s reset-x-btu_slice
}

# Two lanes, each starting its next part as soon as what it needs is there:
# the function checks (11 cores) and then the layout checks (7 cores), beside
# the slice's layout (4 cores) and then the top's (8 cores). The placed top's
# checks wait for the top's placement, which comes after the slice's layout,
# and the slice's checks come after them.
rm -f build/ci/top_placed
lane_checks() {
  function_checks
  layout_checks
}
lane_layout() {
  slice_layout
  top_layout
}
lane function lane_checks &
lane layout lane_layout &
wait

echo
echo "Step times (s):"
awk '{ printf "  %-20s %-7s %6d\n", $2, $1, $3 }' "$steps"
awk '$1 == "FAILED" { print "failed: " $2 }' "$steps"
echo "$(grep -c '^passed' "$steps") passed, $(grep -c '^FAILED' "$steps") failed"
! grep -q '^FAILED' "$steps"
