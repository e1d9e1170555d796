#!/bin/bash
# Landing checks: function at both levels, the slice flow through placement,
# the top's floorplan, the floorplan checks and early sign-off at both levels.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
cores=$(nproc)
share=$(( cores > 8 ? cores / 2 : 4 ))
passed=0
failed=0

run_check() {
  local name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS  $name"
    return 0
  fi
  echo "FAIL  $name (build/ci/$name.log)"
  tail -25 build/ci/$name.log
  return 1
}

tally() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# FUNCTION
# Bench and mutants run beside the flows, each on its own share of the cores.
function_checks() {
  local status=0
  run_check slice-function signoff run signoff/bbe_slice.toml --only lock,design,bench,coverage,mutants -j $share --out build/ci/slice-function || status=1
  run_check top-function signoff run signoff/bbe.toml --only lock,design,bench,coverage,mutants -j $share --out build/ci/top-function || status=1
  return $status
}
function_checks > build/ci/function.out 2>&1 &
function_job=$!

# FLOWS
run_check lock signoff lock
tally $?
run_check slice-place make slice-place NUM_CORES=$share
tally $?
run_check slice-floorplan-check make slice-check
tally $?
run_check floorplan-check-bad-input make check-floorplan-bad
tally $?
run_check slice-early make slice-early NUM_CORES=$share
tally $?
run_check top-synth make top-synth NUM_CORES=$share
tally $?
run_check top-early make top-early-synth NUM_CORES=$share
tally $?
run_check top-floorplan make top-floorplan NUM_CORES=$share
tally $?
run_check top-floorplan-check make top-check
tally $?
run_check bench-reset-bad-input make bench-reset-bad NUM_CORES=$share
tally $?

wait $function_job
cat build/ci/function.out
passed=$((passed + $(grep -c '^PASS' build/ci/function.out)))
failed=$((failed + $(grep -c '^FAIL' build/ci/function.out)))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
