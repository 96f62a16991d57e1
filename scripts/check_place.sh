#!/usr/bin/env bash
# the placed database against its constraints; a constraint that matches nothing fails too
# usage: scripts/check_place.sh [--global] [DB] [LOG], with --global for a global placement
set -uo pipefail
global=0
if [ "${1:-}" = --global ]; then
  global=1
  shift
fi
database=${1:-build/flow/results/placed.odb}
log=${2:-build/flow/reports/check_place.log}
mkdir -p "$(dirname "$log")"
[ -f "$database" ] || { echo "CHECK PLACE FAIL: no database $database"; exit 1; }

status=0
: >"$log"
for mode in shift func; do
  CHECK_DB=$database CHECK_MODE=$mode CHECK_GLOBAL=$global BUILD_DIR=${BUILD_DIR:-build/flow} NUM_CORES=${NUM_CORES:-4} \
    openroad -exit -no_init -no_splash scripts/check_place.tcl >>"$log" 2>&1 || status=1
done
grep -E '^(FAIL|CHECK PLACE)' "$log"

# sta warns, and carries on, where an sdc command names an object that does not exist
unmatched=$(grep -E "^\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found\.$" "$log" || true)
if [ -n "$unmatched" ]; then
  echo "$unmatched" | head -10
  echo "CHECK PLACE FAIL: constraints name objects that do not exist"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(grep -c '^CHECK PLACE PASS' "$log")" -ne 2 ]; then
  echo "CHECK PLACE FAIL: see $log"
  exit 1
fi
