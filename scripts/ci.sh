#!/usr/bin/env bash
# Landing checks: every step runs, each counts as passed or failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "   $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -20 "build/ci/$name.log" | sed 's/^/   | /'
    failed=$((failed + 1))
  fi
}

step model python3 -m pytest -q -p no:cacheprovider model
step unit scripts/unit_tests.sh
step signoff-function signoff run signoff/ddc.toml -j 4 --only "${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,mutants}"
step flow make --no-print-directory flow-ci
step signoff-early signoff run signoff/ddc.toml -j 4 --early build/flow/placed.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
