"""Writes the early timing model: the clock-to-output arcs of a model written from early
delays only, and every other group of the model itself. write_timing_model takes the longest
path to each output, so each arc is moved down by the output's shift (its longest less its
shortest early arrival, rise and fall, from the shifts file)."""

import re
import sys

model, early, shifts_file, sink, name = sys.argv[1:6]
shifts = {}
with open(shifts_file) as file:
    for line in file:
        port, rise, fall = line.split()
        shifts[port] = {"cell_rise": float(rise), "cell_fall": float(fall)}
with open(model) as file:
    lines = file.read().split("\n")
with open(early) as file:
    early_lines = file.read().split("\n")

# both models come from one design and one tool, so they differ only in their numbers
number = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")
if len(lines) != len(early_lines) or any(
        number.sub("#", line) != number.sub("#", other)
        for line, other in zip(lines[1:], early_lines[1:])):
    raise SystemExit("early_liberty: %s and %s differ in more than their numbers" % (model, early))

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

pins = {}
pin = None
for index, line in enumerate(lines):
    found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if found:
        pin = found.group(1)
    pins[index] = pin


def shifted(line, shift):
    values = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$', line)
    if not values:
        raise SystemExit("early_liberty: no values in: " + line.strip())
    numbers = [float(value) - shift for value in values.group(2).split(",")]
    return values.group(1) + ",".join("%.5f" % number for number in numbers) + values.group(3)


taken = set()
for start, end in groups:
    if not any(re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line) for line in lines[start:end]):
        continue
    port = pins[start]
    if port not in shifts:
        raise SystemExit("early_liberty: no shift for " + str(port))
    table = None
    for index in range(start, end + 1):
        line = early_lines[index]
        found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", line)
        if found:
            table = found.group(1)
        if table in ("cell_rise", "cell_fall") and re.match(r"\s*values\s*\(", line):
            line = shifted(line, shifts[port][table])
        lines[index] = line
    taken.add(port)
if not taken or taken != set(shifts):
    raise SystemExit("early_liberty: arcs for %d outputs, shifts for %d" % (len(taken), len(shifts)))

lines[0] = re.sub(r"library\s*\(\s*[^)]*\)", "library (%s)" % name, lines[0])
with open(sink, "w") as file:
    file.write("\n".join(lines))
print("early_liberty: clock-to-output arcs of %d outputs taken from %s" % (len(taken), early))
