import glob
import os
import re
import sys

netlist, output = sys.argv[1:]
kit = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

# cells of the netlist
used = {}
text = open(netlist).read()
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\s*\)?)", text, re.M):
    cell = match.group(1)
    if cell in keywords:
        continue
    bare = match.group(3).strip() == ")"
    used[cell] = used.get(cell, True) and bare
if not used:
    sys.exit(f"{netlist} instantiates no cell")

# kit models
models = {}
primitives = {}
files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
if not files:
    sys.exit(f"no kit cell models under {kit}")
for name in files:
    source = open(name).read()
    for block in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.M | re.S):
        models[block.group(1)] = block.group(0)
    for block in re.finditer(r"^primitive (\w+).*?^endprimitive", source, re.M | re.S):
        primitives.setdefault(block.group(1), block.group(0))

# renamed copies
# The specify blocks are dropped and the delayed_ copies of the inputs are assigned
# from the inputs, because Icarus 12 leaves those nets undriven outside -gspecify.
# Every flop output is given 50 ps of delay. With the kit's zero delays a flop behind
# more clock buffers or a clock gate would sample its neighbour's new value.
parts = ["`timescale 1ns/10ps\n"] + [block + "\n" for block in primitives.values()]
missing = []
for cell in sorted(used):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
    if cell == "fakeram_256x64":
        continue
    if match and match.group(1) in models:
        model = models[match.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + match.group(2), 1)
        model = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", model, flags=re.M | re.S)
        inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input (.*);", model, re.M)))
        copies = ""
        for pin in inputs:
            if re.search(rf"\bdelayed_{pin}\b", model):
                copies += f"\tassign delayed_{pin} = {pin};\n"
        model = re.sub(r"^endmodule", copies + "endmodule", model, flags=re.M)
        if "altos_dff" in model:
            model = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.05 (\2, ", model, flags=re.M)
        parts.append(model + "\n")
    elif used[cell]:
        parts.append(f"module {cell} ();\nendmodule\n")
    else:
        missing.append(cell)
if missing:
    sys.exit("no kit model of " + " ".join(missing))

open(output, "w").write("\n".join(parts))
print(f"cell models: {len(used)} cell types written to {output}")
