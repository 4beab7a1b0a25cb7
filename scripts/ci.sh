#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci
mkdir -p $step_logs
source scripts/steps.sh

step model python3 -m pytest -q -p no:cacheprovider model
step unit scripts/unit_tests.sh
step signoff-function signoff run signoff/ddc.toml -j 4 --only "${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
step flow make --no-print-directory flow-ci
step signoff-early signoff run signoff/ddc.toml -j 4 --early build/flow/placed.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
