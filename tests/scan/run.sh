#!/usr/bin/env bash
# usage: tests/scan/run.sh [netlist.v | database.odb] [scan_chains.txt]
set -uo pipefail
cd "$(dirname "$0")/../.."
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

input=${1:-build/flow/results/placed.odb}
[ -f "$input" ] || fail "$input not found"
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not on PATH"
done
[ -f tb/fakeram_256x64.sv ] || fail "tb/fakeram_256x64.sv missing"

stem=$(basename "${input%.*}")
out=build/scanflush/$stem
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/$stem.v" "$out/cells.v" "$out/chains.args" "$out/scan.vvp"

# netlist
# The database holds its own technology and cell views, so no LEF is read.
# Its chain report is found beside the results folder.
report=
case "$input" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not on PATH"
    netlist=$out/$stem.v
    SCAN_DATABASE=$input SCAN_NETLIST=$netlist timeout 120 \
      openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1
    status=$?
    [ "$status" -eq 124 ] && fail "netlist writing timed out after 120 s"
    [ "$status" -eq 0 ] && [ -s "$netlist" ] || fail "openroad could not write the netlist (log: $out/netlist.log)"
    candidate=$(dirname "$(dirname "$input")")/reports/scan_chains.txt
    [ -f "$candidate" ] && report=$candidate
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a netlist (.v) nor a database (.odb)"
    ;;
esac
if [ $# -ge 2 ]; then
  report=$2
  [ -f "$report" ] || fail "$report not found"
fi

# kit cell models
python3 tests/scan/cell_models.py "$netlist" "$out/cells.v" || fail "cannot make the cell models"

# chain structure
reasons=()
if [ -n "$report" ]; then
  python3 tests/scan/trace_chains.py "$netlist" "$out/chains.args" --chains "$report"
else
  echo "no chain report given, lengths come from the trace alone"
  python3 tests/scan/trace_chains.py "$netlist" "$out/chains.args"
fi
status=$?
[ -f "$out/chains.args" ] || fail "the chain trace ended with status $status"
[ "$status" -ne 0 ] && reasons+=("chain structure")

# compile
timeout 120 iverilog -g2012 -s scan_flush_tb -o "$out/scan.vvp" \
  tests/scan/scan_flush_tb.sv "$netlist" "$out/cells.v" tb/fakeram_256x64.sv \
  > "$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -n 20
  [ "$status" -eq 124 ] && fail "compile timed out after 120 s"
  fail "compile error (log: $out/compile.log)"
fi

# shift
mapfile -t plusargs < "$out/chains.args"
timeout 300 vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -v '^SCAN \|\$finish called' "$out/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 300 s"
[ "$status" -ne 0 ] && fail "vvp exited with status $status (log: $out/sim.log)"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (log: $out/sim.log)"
[ "$verdict" = "SCAN PASS" ] || reasons+=("shift of ${verdict#SCAN FAIL: }")

echo "run time $((SECONDS - start)) s"
if [ ${#reasons[@]} -gt 0 ]; then
  fail "$(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g')"
fi
echo "SCAN PASS"
