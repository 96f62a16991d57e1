# usage: python3 scripts/saif_activity.py SAIF SCOPE OUTPUT
# SCOPE is the instance path of the design (power_top/bench/dut). OUTPUT gives each net of
# that scope with its transitions per second and its fraction of time high.

import re
import sys

saif, scope, output = sys.argv[1:]
scope = scope.split("/")
units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

# SAIF escapes brackets and other special characters with a backslash, and the network
# names the same nets without it.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)

text = re.sub(r"//[^\n]*", "", open(saif).read())
tokens = re.findall(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+", text)
if tokens[:2] != ["(", "SAIFILE"]:
    sys.exit(f"{saif} is not a SAIF file")

# header
timescale = re.search(r"\(TIMESCALE\s+(\d+(?:\.\d+)?)\s*([munpf]?s)\s*\)", text)
duration = re.search(r"\(DURATION\s+(\d+(?:\.\d+)?)\s*\)", text)
if not timescale or not duration or float(duration.group(1)) <= 0:
    sys.exit(f"{saif} has no TIMESCALE or no DURATION")
duration = float(duration.group(1))
seconds = duration * float(timescale.group(1)) * units[timescale.group(2)]

# nets of the scope
# The walk keeps a stack of open lists. An INSTANCE list pushes its name on the path, and
# a list inside a NET list of the scope is one net with its state durations.
nets = {}
path = []
stack = []
position = 0
while position < len(tokens):
    token = tokens[position]
    if token == "(":
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword == "INSTANCE":
            name = tokens[position + 2]
            if name.startswith('"'):
                name = name.strip('"')
            path.append(unescape(name))
            stack.append("INSTANCE")
            position += 3
            continue
        if stack and stack[-1] == "NET" and path == scope:
            net = unescape(keyword)
            values = {}
            position += 2
            while tokens[position] == "(":
                values[tokens[position + 1]] = float(tokens[position + 2])
                position += 4
            if tokens[position] != ")":
                sys.exit(f"{saif}: cannot read the entry of net {net}")
            nets[net] = values
            position += 1
            continue
        stack.append(keyword)
        position += 2
        continue
    if token == ")":
        if not stack:
            sys.exit(f"{saif}: unbalanced parentheses")
        if stack.pop() == "INSTANCE":
            path.pop()
    position += 1

if not nets:
    sys.exit(f"{saif} has no net in scope {'/'.join(scope)}")

with open(output, "w") as table:
    table.write(f"# duration_s {seconds:.6e}\n")
    for net, values in nets.items():
        if "TC" not in values or "T1" not in values:
            sys.exit(f"{saif}: net {net} has no TC or T1")
        density = values["TC"] / seconds
        duty = values["T1"] / duration
        table.write(f"{net} {density:.6e} {duty:.6f}\n")
print(f"activity: {len(nets)} nets over {seconds * 1e9:.3f} ns written to {output}")
