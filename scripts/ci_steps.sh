#!/usr/bin/env bash
# CI steps, one line each, and a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Function
step model make model-test
step bench make mutants
step bound-model make bound-model-test
step bound-bench make bound-mutants

# Flow to global placement, then constraints and floorplan
step place make place
step early make early
step floorplan make floorplan-check
step utilization make utilization
step four-state make four-state

# Own checks on their bad inputs
step self-test make checks-self-test
step handoff-self-test make pads-check-bad-case reports-bad-case

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
