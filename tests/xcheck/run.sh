#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [rtl_folder | file_list]
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

out=build/xcheck
source tests/sim_setup.sh || fail "tests/sim_setup.sh missing"
compile_simulation "$out" reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv "$out/xcheck.vvp" 25 "${1:-}"

# simulate
timeout 30 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$out/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 30 s"
[ "$status" -ne 0 ] && fail "vvp exited with status $status (log: $out/sim.log)"

verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (log: $out/sim.log)"
[ "$verdict" = "XCHECK PASS" ] || exit 1
