#!/usr/bin/env bash
# usage: scripts/power_estimate.sh DATABASE.odb OUT_FOLDER
set -uo pipefail
start=$SECONDS

fail() {
  echo "POWER ESTIMATE FAIL: $*"
  exit 1
}

step() {
  echo "$1 $((SECONDS - mark)) s"
  mark=$SECONDS
}

[ $# -eq 2 ] || fail "usage: scripts/power_estimate.sh DATABASE.odb OUT_FOLDER"
[ -f "$1" ] || fail "$1 not found"
case "$1" in
  *.odb) ;;
  *) fail "$1 is not an OpenROAD database (.odb)" ;;
esac
database=$(realpath "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/.."

for tool in openroad verilator python3 timeout make; do
  command -v "$tool" >/dev/null || fail "$tool not on PATH"
done
for file in tb/yaqui_dds_tb.sv tb/fakeram_256x64.sv tests/cases/workload.hex \
  tests/scan/write_netlist.tcl tests/scan/cell_models.py flow/constraints/func.sdc; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/sim"
rm -f "$out"/{netlist.v,cells.v,activity.saif,activity.txt,instances.tsv,summary.txt}
threads=${NUM_CORES:-4}
mark=$SECONDS

# netlist
SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v timeout 300 \
  openroad -exit -no_init -no_splash -threads "$threads" tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "netlist writing timed out after 300 s"
[ "$status" -eq 0 ] && [ -s "$out/netlist.v" ] || fail "openroad could not write the netlist (log: $out/netlist.log)"
python3 tests/scan/cell_models.py "$out/netlist.v" "$out/cells.v" || fail "cannot make the cell models"
step netlist

# simulation build
# The cells and the sram are left out of the trace, so the SAIF holds the nets of the
# netlist alone. Tracing the cell models as well made the run about four times longer.
mkdir -p "$out/sim"
cat > "$out/sim/power_top.sv" <<'EOF'
`timescale 1ns/1ps
module power_top;
  string file;
  yaqui_dds_tb bench ();
  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end
endmodule
EOF
cat > "$out/sim/untraced.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/fakeram_256x64.sv"
EOF
timeout 3600 verilator --binary --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -j "$threads" --top-module power_top -Mdir "$out/sim" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$out/sim/untraced.vlt" "$out/sim/power_top.sv" tb/yaqui_dds_tb.sv \
  "$out/netlist.v" "$out/cells.v" tb/fakeram_256x64.sv > "$out/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$out/sim/bench" ]; then
  grep -E '%Error' "$out/build.log" | head -n 10
  [ "$status" -eq 124 ] && fail "simulation build timed out after 3600 s"
  fail "simulation build failed (log: $out/build.log)"
fi
step build

# workload
period_ns=0.941
timeout 1800 "$out/sim/bench" +test=workload +period_ns=$period_ns +saif="$out/activity.saif" \
  > "$out/sim.log" 2>&1
status=$?
grep -E '^(test |FIGURE |BENCH )' "$out/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 1800 s"
[ "$status" -ne 0 ] && fail "simulation exited with status $status (log: $out/sim.log)"
grep -q '^BENCH PASS' "$out/sim.log" || fail "the workload run did not print BENCH PASS (log: $out/sim.log)"
[ -s "$out/activity.saif" ] || fail "the simulation wrote no SAIF"
rm -rf "$out/sim"
step simulation

# activity
python3 scripts/saif_activity.py "$out/activity.saif" power_top/bench/dut "$out/activity.txt" \
  || fail "cannot read the activity from $out/activity.saif"
held=$(awk '($1 == "scan_en" || $1 == "test_mode") && ($2 != 0 || $3 != 0) {print $1}' "$out/activity.txt")
[ -z "$held" ] || fail "$held left 0 during the workload"

# power
POWER_DATABASE=$database POWER_ACTIVITY=$out/activity.txt POWER_OUT=$out NUM_CORES=$threads \
  timeout 900 openroad -exit -no_init -no_splash scripts/power_estimate.tcl > "$out/power.log" 2>&1
status=$?
verdict=$(grep -E '^POWER ESTIMATE' "$out/power.log" | tail -n 1)
[ "$status" -eq 124 ] && fail "power analysis timed out after 900 s"
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  case "$verdict" in
    "POWER ESTIMATE FAIL: "*) fail "${verdict#POWER ESTIMATE FAIL: }" ;;
  esac
  grep -E '^(\[ERROR|Error)' "$out/power.log" | tail -n 5
  fail "openroad exited with status $status and no result (log: $out/power.log)"
fi
step power

echo "run time $((SECONDS - start)) s"
echo "$verdict"
