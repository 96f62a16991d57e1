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
  local config=$1
  local name=$2
  signoff run "signoff/$config.toml" -j "${NUM_CORES:-8}" ${SIGNOFF_ARGS:-} --out "build/signoff/$config" | tee "$out/$name.txt"
  tail -n 1 "$out/$name.txt" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# one layout, judged at both grades
step signoff whole_run yaqui_dds signoff
step signoff_1125 whole_run yaqui_dds_1125 signoff_1125
step scanflush tests/scan/run.sh "$final"
step xcheck tests/xcheck/run.sh
step reset_skew tests/reset_skew/run.sh
step targets scripts/targets.sh "$final"
step targets_1125 env TARGETS_SDC=flow/constraints/func_1125.sdc scripts/targets.sh "$final" \
  build/figures/targets_final_1125.txt
step views scripts/check_views.sh

echo "$passed passed, $failed failed"
echo "signoff: $(tail -n 1 "$out/signoff.txt" 2>/dev/null)"
echo "signoff_1125: $(tail -n 1 "$out/signoff_1125.txt" 2>/dev/null)"
[ "$failed" -eq 0 ]
