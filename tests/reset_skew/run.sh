#!/usr/bin/env bash
# usage: tests/reset_skew/run.sh [rtl_folder | file_list]
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SKEW FAIL: $*"
  exit 1
}

out=build/reset_skew
mkdir -p "$out" || fail "cannot create $out"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not on PATH"
done

source tests/sim_setup.sh || fail "tests/sim_setup.sh missing"
write_file_list "${1:-}" "$out/files.txt"
write_kit_models "$out/kit_seq_l.v"

[ -f tb/fakeram_256x64.sv ] || fail "tb/fakeram_256x64.sv missing"

# compile
mapfile -t rtl < "$out/files.txt"
timeout 60 iverilog -g2012 -s reset_skew_tb -o "$out/skew.vvp" \
  tests/reset_skew/reset_skew_tb.sv "${rtl[@]}" tb/fakeram_256x64.sv "$out/kit_seq_l.v" \
  > "$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  [ "$status" -eq 124 ] && fail "compile timed out after 60 s"
  fail "compile error (log: $out/compile.log)"
fi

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
