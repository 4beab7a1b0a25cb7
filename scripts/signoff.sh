#!/usr/bin/env bash
# Sign-off of the routed block: the sign-off command, then the checks that it does not make
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff-steps
mkdir -p $step_logs
source scripts/steps.sh
final=build/flow/results/sky130hd/ddc/base/6_final.odb
start=$(date +%s)

step signoff signoff run signoff/ddc.toml -j 8 --record
step floorplan make --no-print-directory flow-check-floorplan
step clock-figures make --no-print-directory clock-figures CLOCK_DB=$final
step scan-sim make --no-print-directory scan-sim SCAN_DB=$final
step reset-sim make --no-print-directory reset-sim

grep -E '^SIGNOFF ' $step_logs/signoff.log | tail -1
echo "signoff: $passed passed, $failed failed in $(( ($(date +%s) - start) / 60 )) min"
[ "$failed" -eq 0 ]
