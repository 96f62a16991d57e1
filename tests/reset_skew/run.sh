#!/usr/bin/env bash
# usage: tests/reset_skew/run.sh [rtl_folder | file_list]
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SKEW FAIL: $*"
  exit 1
}

out=build/reset_skew
source tests/sim_setup.sh || fail "tests/sim_setup.sh missing"
compile_simulation "$out" reset_skew_tb tests/reset_skew/reset_skew_tb.sv "$out/skew.vvp" 60 "${1:-}"

# cases
# A word offered as rst_n falls, with the buffer registers that see the fall before the edge,
# and a point write under way, with its read register and SRAMs split at the edge of the fall
# or at the next one. The reset pipeline's first flop sees the fall on either side of it.
cases=()
for pipe in 1 0; do
  for offered in gain env_point; do
    for registers in none all entry control entry_even; do
      cases+=("+scenario=offer +offered=$offered +registers=$registers +pipe=$pipe +seed=1")
    done
    for seed in 2 3 4 5; do
      cases+=("+scenario=offer +offered=$offered +registers=random +pipe=$pipe +seed=$seed")
    done
  done
  for fall in 1 2 3; do
    for delay in 0 1; do
      for registers in none all read memories west_memories; do
        cases+=("+scenario=write +fall=$fall +delay=$delay +registers=$registers +pipe=$pipe +seed=1")
      done
    done
  done
done

failed=0
for index in "${!cases[@]}"; do
  log=$out/case_$index.log
  read -ra plusargs <<< "${cases[$index]}"
  timeout 60 vvp -n "$out/skew.vvp" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  grep '^skew: [a-z]*, ' "$log"
  [ "$status" -eq 124 ] && fail "case $index timed out after 60 s"
  [ "$status" -ne 0 ] && fail "vvp exited with status $status in case $index (log: $log)"
  grep -q 'VVP ERROR\|^ERROR\|error:' "$log" && fail "simulator error in case $index (log: $log)"
  verdict=$(grep -E '^SKEW (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || fail "case $index ended without a verdict (log: $log)"
  if [ "$verdict" != "SKEW PASS" ]; then
    grep '^skew: ' "$log" | grep -v '^skew: [a-z]*, ' | head -n 4
    echo "$verdict"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#cases[@]} cases"
echo "SKEW PASS: ${#cases[@]} cases"
