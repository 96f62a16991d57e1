# sourced by the simulation checks; fail() is the caller's

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not on PATH"
done

# rtl files
# A folder must hold the files of design.json under their own names, and a
# list names one file a line.
write_file_list() {
  local source=$1 listing=$2 message
  message=$(python3 - "$source" "$listing" 2>&1 <<'PYTHON'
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
PYTHON
) || fail "$message"
}

# kit cell models
# The kit has Verilog models of the R flavour only. The L cells have the
# same function, so the models are renamed into the build folder.
write_kit_models() {
  local models=$1 cell
  local kit_models=("${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/*SEQ*.v)
  [ -f "${kit_models[0]}" ] || fail "kit SEQ cell models not found under \$FLOW_HOME"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "${kit_models[@]}" > "$models" || fail "cannot rename kit models"
  for cell in ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; do
    grep -q "^module $cell\b" "$models" || fail "no model of $cell in ${kit_models[*]}"
  done
}

# compile_simulation OUT TOP TESTBENCH VVP SECONDS [RTL_SOURCE]
# The RTL of design.json, or of the folder or list given, with the SRAM model and the kit's
# sequential cells.
compile_simulation() {
  local out=$1 top=$2 testbench=$3 image=$4 seconds=$5 source=${6:-} status
  mkdir -p "$out" || fail "cannot create $out"
  write_file_list "$source" "$out/files.txt"
  write_kit_models "$out/kit_seq_l.v"
  [ -f tb/fakeram_256x64.sv ] || fail "tb/fakeram_256x64.sv missing"
  mapfile -t rtl < "$out/files.txt"
  timeout "$seconds" iverilog -g2012 -s "$top" -o "$image" \
    "$testbench" "${rtl[@]}" tb/fakeram_256x64.sv "$out/kit_seq_l.v" > "$out/compile.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 20 "$out/compile.log"
    [ "$status" -eq 124 ] && fail "compile timed out after $seconds s"
    fail "compile error (log: $out/compile.log)"
  fi
}
