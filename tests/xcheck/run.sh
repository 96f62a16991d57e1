#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [rtl_folder | file_list]
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

out=build/xcheck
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
timeout 25 iverilog -g2012 -s reset_xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/reset_xcheck_tb.sv "${rtl[@]}" tb/fakeram_256x64.sv "$out/kit_seq_l.v" \
  > "$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  [ "$status" -eq 124 ] && fail "compile timed out after 25 s"
  fail "compile error (log: $out/compile.log)"
fi

# simulate
timeout 30 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$out/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 30 s"
[ "$status" -ne 0 ] && fail "vvp exited with status $status (log: $out/sim.log)"

verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (log: $out/sim.log)"
[ "$verdict" = "XCHECK PASS" ] || exit 1
