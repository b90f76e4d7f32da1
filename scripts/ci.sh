#!/bin/bash
# The checks that run on every landing; each step runs even when an earlier one fails.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A verdict other than PARTIAL, OPEN or PASS fails the step; misses listed in
# signoff/pending leave it OPEN or PARTIAL.
signoff_step() {
  local log=build/ci/$1.log
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|PASS|OPEN)" "$log"
}

mkdir -p build/ci
THREADS=${THREADS:-4}
export THREADS

step platform make -s platform
step withdrawn-check-rejects-bad-input make -s test-check-withdrawn
step four-state make -s four-state
step four-state-rejects-bad-input make -s test-four-state
step bench-other-seeds make -s sim-seeds
step flat-timing-rejects-bad-input make -s test-check-flat-timing
step utilization-rejects-bad-input make -s test-check-utilization
step channels-reject-bad-input make -s test-check-channels
step slvt-rejects-bad-input make -s test-check-slvt
step bank-function signoff_step bank-function signoff/lsu_bank.toml --only lock,design,bench,coverage${CI_MUTANTS:+,mutants}
step top-function signoff_step top-function signoff/lsu_top.toml --only lock,design,bench,coverage${CI_MUTANTS:+,mutants}
# The bank through placement; the flow checks stop it after global placement on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an
# unconnected supply.
step bank-place make -s place-bank
step bank-floorplan-targets make -s check-floorplan-bank
step floorplan-check-rejects-bad-input make -s test-check-floorplan
step bank-scan-chains make -s check-floorplan-bank-scan
step bank-early signoff_step bank-early signoff/lsu_bank.toml --early build/lsu_bank/3_place.odb
step top-synth make -s synth-top
step top-early signoff_step top-early signoff/lsu_top.toml --early build/lsu_top/synth.v
step withdrawn-check make -s check-withdrawn

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
