#!/bin/bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# Require a final verdict line from sign-off
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$status" -eq 0 ]
}

# Engine
step bench signoff_step bench signoff/rma_engine.toml --only lock,design,bench,coverage,mutants
step load-gates make load-gates
step flow make ci-flow
step equivalence make ci-equivalence
step early signoff_step early signoff/rma_engine.toml --early build/flow/placed.def
step floorplan make ci-floorplan
step bump-currents make bump-currents-case
step eco-patch make eco-patch-check
step crossing-case make crossing-case

# Far-memory derivative
step far-bench signoff_step far_bench signoff/rma_engine_far.toml --only lock,design,bench,coverage,mutants
step far-load-gates make load-gates DESIGN=rma_engine_far
step far-flow make ci-flow DESIGN=rma_engine_far
step far-equivalence make ci-equivalence DESIGN=rma_engine_far
step far-early signoff_step far_early signoff/rma_engine_far.toml --early build/rma_engine_far/flow/placed.def
step far-floorplan make ci-floorplan DESIGN=rma_engine_far

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
