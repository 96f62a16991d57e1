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

# rtl files
# A folder must hold the files of design.json under their own names, and a
# list names one file a line.
source=${1:-}
message=$(python3 - "$source" "$out/files.txt" 2>&1 <<'EOF'
import json, os, sys

source, listing = sys.argv[1:]
design = json.load(open("design.json"))
if source == "":
    files = design["files"]
elif os.path.isdir(source):
    files = [os.path.join(source, os.path.basename(name)) for name in design["files"]]
elif os.path.isfile(source):
    files = [line.strip() for line in open(source) if line.strip() and not line.startswith("#")]
else:
    sys.exit(f"{source} is neither a folder nor a file list")
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing RTL file " + " ".join(missing))
if not files:
    sys.exit(f"{source} lists no file")
open(listing, "w").write("\n".join(files) + "\n")
EOF
) || fail "$message"

# kit cell models
# The kit has Verilog models of the R flavour only. The L cells have the
# same function, so the models are renamed into the build folder.
kit_models=("${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/*SEQ*.v)
[ -f "${kit_models[0]}" ] || fail "kit SEQ cell models not found under \$FLOW_HOME"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "${kit_models[@]}" > "$out/kit_seq_l.v" || fail "cannot rename kit models"
for cell in ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; do
  grep -q "^module $cell\b" "$out/kit_seq_l.v" || fail "no model of $cell in ${kit_models[*]}"
done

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
