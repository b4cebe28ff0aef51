#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and closes with a count
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local began=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - began)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - began)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step model python3 -m pytest model -q
step function signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step rtl-checks make check-gating check-survivors check-conv-reset check-conv-reset-test check-burst-restart check-burst-restart-test \
  check-status-decision check-status-decision-test
step flow make ci-flow
step own-check-tests make own-check-tests handoff-report-test gds-xor-test eco-report-test

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
