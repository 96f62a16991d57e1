#!/usr/bin/env bash
# the whole sign-off run and the project's own scripts on the final layout; make signoff
# builds every stage first. One line a step, then the count; the signoff verdict is its own.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
final=build/flow/results/final.odb
STEP_TAIL=20
source scripts/steps.sh

whole_run() {
  # the verdict is the last line: PASS signs off, OPEN leaves only pending rows failing
  # SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed
  signoff run signoff/yaqui_dds.toml -j "${NUM_CORES:-8}" ${SIGNOFF_ARGS:-} --out build/signoff/yaqui_dds | tee "$out/signoff.txt"
  tail -n 1 "$out/signoff.txt" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

step signoff whole_run
step scanflush tests/scan/run.sh "$final"
step xcheck tests/xcheck/run.sh
step targets scripts/targets.sh "$final"
step views scripts/check_views.sh

echo "$passed passed, $failed failed"
echo "signoff: $(tail -n 1 "$out/signoff.txt" 2>/dev/null)"
[ "$failed" -eq 0 ]
