"""Writes a timing model whose clock-to-output tables are the arrivals and slews measured in
the block (flow/views.tcl), the latest with max and the earliest with min, at the measured
loads. Every other group is kept as write_timing_model wrote it."""

import re
import sys

written, measured_file, side, sink, name = sys.argv[1:6]
if side not in ("max", "min"):
    raise SystemExit("output_arcs: side must be max or min, not " + side)

columns = ["rise_max", "rise_max_slew", "fall_max", "fall_max_slew",
           "rise_min", "rise_min_slew", "fall_min", "fall_min_slew"]
measured = {}
with open(measured_file) as file:
    for line in file:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 + len(columns):
            raise SystemExit("output_arcs: unparsed line in %s: %s" % (measured_file, line.strip()))
        port, load = fields[0], float(fields[1])
        values = dict(zip(columns, map(float, fields[2:])))
        measured.setdefault(port, []).append((load, values))
if not measured:
    raise SystemExit("output_arcs: no measurement in " + measured_file)
loads = [load for load, _ in measured[next(iter(measured))]]
for port, rows in measured.items():
    if [load for load, _ in rows] != loads:
        raise SystemExit("output_arcs: %s was measured at other loads than the rest" % port)

tables = {
    "cell_rise": "rise_%s" % side,
    "rise_transition": "rise_%s_slew" % side,
    "cell_fall": "fall_%s" % side,
    "fall_transition": "fall_%s_slew" % side,
}

with open(written) as file:
    lines = file.read().split("\n")

# each timing group, from its first line to its closing brace
groups = []
depth = 0
start = None
for index, line in enumerate(lines):
    if start is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
        start, start_depth = index, depth
    depth += line.count("{") - line.count("}")
    if start is not None and depth == start_depth:
        groups.append((start, index))
        start = None

# the pin and the pin's capacitance that each line belongs to
pins = {}
capacitances = {}
pin = None
for index, line in enumerate(lines):
    found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if found:
        pin = found.group(1)
    # the first capacitance after a pin's name is its own; a bus's comes later
    found = re.match(r"\s*capacitance\s*:\s*([-\d.eE]+)\s*;", line)
    if found and pin is not None and pin not in capacitances:
        capacitances[pin] = float(found.group(1))
    pins[index] = pin


def numbers(values):
    return ", ".join("%.5f" % value for value in values)


taken = set()
for start, end in groups:
    if not any(re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line) for line in lines[start:end]):
        continue
    port = pins[start]
    if port not in measured:
        raise SystemExit("output_arcs: no measurement for " + str(port))
    if port in taken:
        raise SystemExit("output_arcs: %s has more than one clock-to-output group" % port)
    if port not in capacitances:
        raise SystemExit("output_arcs: %s has no capacitance" % port)
    # the table's load is the net's whole capacitance, the pin's own included
    index_line = 'index_1("%s");' % numbers(capacitances[port] + load for load in loads)
    table = None
    replaced = {"index_1": 0, "values": 0}
    for index in range(start, end + 1):
        line = lines[index]
        found = re.match(r"\s*(\w+)\s*\(", line)
        if found and found.group(1) in tables:
            table = found.group(1)
            continue
        if table is None:
            continue
        indent = re.match(r"\s*", line).group(0)
        if re.match(r"\s*index_1\s*\(", line):
            lines[index] = indent + index_line
            replaced["index_1"] += 1
        elif re.match(r"\s*values\s*\(", line):
            column = tables[table]
            lines[index] = indent + 'values("%s");' % numbers(row[column] for _, row in measured[port])
            replaced["values"] += 1
        elif re.match(r"\s*\}", line):
            table = None
        else:
            raise SystemExit("output_arcs: unexpected line in a table of %s: %s" % (port, line.strip()))
    if replaced != {"index_1": len(tables), "values": len(tables)}:
        raise SystemExit("output_arcs: %s has %s of the four tables" % (port, replaced))
    taken.add(port)
if taken != set(measured):
    raise SystemExit("output_arcs: clock-to-output groups for %d outputs, measurements for %d"
                     % (len(taken), len(measured)))

lines[0] = re.sub(r"library\s*\(\s*[^)]*\)", "library (%s)" % name, lines[0])
with open(sink, "w") as file:
    file.write("\n".join(lines))
print("output_arcs: %s arcs of %d outputs at %d loads written to %s" % (side, len(taken), len(loads), sink))
