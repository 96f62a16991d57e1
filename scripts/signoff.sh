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

# release 1.1
step signoff whole_run yaqui_dds signoff
step scanflush tests/scan/run.sh "$final"
step xcheck tests/xcheck/run.sh
step targets scripts/targets.sh "$final"
step views scripts/check_views.sh

# release 1.2, the phase-step ECO on release 1.1's layout
eco=build/eco/phase_step
step eco_signoff whole_run yaqui_dds_phase_step eco_signoff
step eco_scanflush tests/scan/run.sh "$eco/flow/results/final.odb"
step eco_xcheck tests/xcheck/run.sh "$eco/rtl"
step eco_targets scripts/targets.sh "$eco/flow/results/final.odb" build/figures/targets_eco_final.txt
step eco_views env BUILD_DIR="$eco/flow" scripts/check_views.sh

echo "$passed passed, $failed failed"
echo "signoff: $(tail -n 1 "$out/signoff.txt" 2>/dev/null)"
echo "eco signoff: $(tail -n 1 "$out/eco_signoff.txt" 2>/dev/null)"
[ "$failed" -eq 0 ]
