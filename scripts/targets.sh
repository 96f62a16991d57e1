#!/usr/bin/env bash
# the customer's targets that sign-off does not measure, on a placed or routed database
set -uo pipefail
database=${1:?usage: scripts/targets.sh DB [OUT]}
name=$(basename "${database%.*}")
report=${2:-build/figures/targets_$name.txt}
log=${report%.txt}.log
mkdir -p "$(dirname "$report")"
rm -f "$report"

if [ ! -f "$database" ]; then
  echo "TARGETS FAIL: no database $database" | tee "$report"
  exit 1
fi

TARGETS_DB=$database TARGETS_REPORT=$report BUILD_DIR=${BUILD_DIR:-build/figures} NUM_CORES=${NUM_CORES:-2} \
  openroad -exit -no_init -no_splash scripts/targets.tcl >"$log" 2>&1
status=$?

# a run that stops early leaves no verdict line, and fails on that
if [ ! -f "$report" ]; then
  grep -E '^(\[ERROR|Error)' "$log" | tail -n 5
  echo "TARGETS FAIL: openroad wrote no report, see $log" | tee "$report"
  exit 1
fi
grep -E '^(TARGET|NOTE)' "$report"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$report")" != "TARGETS PASS" ]; then
  exit 1
fi
