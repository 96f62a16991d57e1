#!/usr/bin/env bash
# the checks that every landing runs; prints one line a step and the closing count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

signoff_only() {
  # a partial run exits 0 unless a check that it ran failed; the verdict line is checked as well
  signoff run signoff/yaqui_dds.toml --only "$1" --out "$out/$2" | tee "$out/$2.txt"
  tail -n 1 "$out/$2.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

step generated make -s check-generated
step function signoff_only lock,design,bench,coverage,mutants function
step place make -s place
step size signoff_only size size
step placecheck scripts/check_place.sh
step targets scripts/targets.sh build/flow/results/placed.odb
step early make -s early
step sources scripts/check_power_sources.sh build/flow/results/floorplan.odb
step floorplan make -s check-floorplan
step xcheck tests/xcheck/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
