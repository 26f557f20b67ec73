#!/usr/bin/env bash
# CI steps in order; every step runs, and the summary line counts them
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

signoff_verdict() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -qE "SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

step "grade set-up" make grade
step "sign-off lock, design, bench, coverage, mutants" \
  signoff_verdict build/ci/function.log run signoff/mha.toml --only lock,design,bench,coverage,mutants
step "synthesis through stitched global placement" make ci-place
step "equivalence of the placed netlist with the RTL" make equiv
step "sign-off early checks on the placed DEF" \
  signoff_verdict build/ci/early.log run signoff/mha.toml --early build/pnr/scan_stitch.def
step "floorplan check fails on a bad input" make check-floorplan-selftest
step "formal check of the claim rule and its self-test" \
  bash -c 'make formal && make formal-selftest'
step "register-port reset case, simulated and formal, with their self-tests" \
  bash -c 'make reg-port-case && make reg-port-case-selftest && make reg-port-formal && make reg-port-formal-selftest'

step "holding register (planned): patched copy, sign-off lock, design and bench" \
  bash -c 'make next-src && signoff run signoff/mha_next.toml --only lock,design,bench --out build/next/signoff-bench 2>&1 \
    | tee build/ci/next.log && tail -n 1 build/ci/next.log | grep -qE "SIGNOFF (PASS|OPEN|PARTIAL)"'
step "holding register (planned): bound fails on a copy a cycle late" make next-bench-late
step "holding register (planned): formal check and its self-test" \
  bash -c 'make next-formal && make next-formal-selftest'
step "holding register (planned): size report and its self-test" \
  bash -c 'make next-size && make next-size-selftest'

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
