#!/usr/bin/env bash
# the checks that every landing runs; prints one line a step and the closing count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh
results=build/flow/results

signoff_only() {
  # a partial run exits 0 unless a check that it ran failed; the verdict line is checked as well
  signoff run "${3:-signoff/yaqui_dds.toml}" -j "${NUM_CORES:-8}" --only "$1" --out "$out/$2" | tee "$out/$2.txt"
  tail -n 1 "$out/$2.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# the generators write into rtl/ and tests/, so they finish before anything reads those
run_step generated make -s check-generated

# The flow stops at global placement and its checks run on that database, in two lanes. Steps
# that call make stay in one lane, because two makes in one build folder race on the hash
# files of the stages.
layout() {
  run_step global_place make -s global_place
  run_step placecheck scripts/check_place.sh --global $results/global_placed.odb &
  run_step size signoff_only size size
  run_step sources scripts/check_power_sources.sh $results/floorplan.odb
  run_step targets scripts/targets.sh $results/global_placed.odb
  run_step early make -s early
  run_step floorplan make -s check-floorplan
  wait
}

layout &
run_step function signoff_only lock,design,bench,coverage,mutants function &
run_step xcheck tests/xcheck/run.sh
run_step reset_skew tests/reset_skew/run.sh
wait

for name in generated function global_place size placecheck targets early sources floorplan \
  xcheck reset_skew; do
  report_step $name
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
