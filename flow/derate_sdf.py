"""Derates an SDF file that OpenSTA wrote: min delays by the early derate, max by the late."""

import argparse
import re

triple = re.compile(r"\((-?[\d.]+)::(-?[\d.]+)\)")
celltype = re.compile(r'\(CELLTYPE "([^"]+)"\)')
conditions = re.compile(r"^\s*\((VOLTAGE|PROCESS|TEMPERATURE)\b")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("sink")
parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
parser.add_argument("--macro", nargs=3, required=True, metavar=("CELL", "EARLY", "LATE"))
parser.add_argument("--early", action="store_true", help="the derated min delay in both places")
arguments = parser.parse_args()
macro = arguments.macro[0]
macro_derates = (float(arguments.macro[1]), float(arguments.macro[2]))


def scale(line, derates):
    early, late = derates
    if arguments.early:
        return triple.sub(lambda m: "(%.4f::%.4f)" % ((float(m.group(1)) * early,) * 2), line)
    return triple.sub(lambda m: "(%.4f::%.4f)" % (float(m.group(1)) * early, float(m.group(2)) * late), line)


cell = None
depth = 0
counts = {"cell": 0, "wire": 0, "check": 0}
with open(arguments.source) as source, open(arguments.sink, "w") as sink:
    for line in source:
        # Timing checks are dropped, so that the timer computes them from the slews as in the
        # block's own timing. Read back from the file, the hold checks gave cmd_data[37] 4 ps
        # more hold slack at TT.
        if depth or line.lstrip().startswith("(TIMINGCHECK"):
            depth += line.count("(") - line.count(")")
            counts["check"] += 1
            continue
        found = celltype.search(line)
        if found:
            cell = found.group(1)
        if "(INTERCONNECT " in line:
            line = scale(line, arguments.net)
            counts["wire"] += 1
        elif "(IOPATH " in line:
            line = scale(line, macro_derates if cell == macro else arguments.cell)
            counts["cell"] += 1
        elif triple.search(line) and not conditions.search(line):
            raise SystemExit("derate_sdf: a delay of unknown kind: " + line.strip())
        sink.write(line)

if depth or not counts["cell"] or not counts["wire"]:
    raise SystemExit("derate_sdf: %s is cut short or has no cell or wire delays" % arguments.source)
print("derate_sdf: %(cell)d cell and %(wire)d wire delays derated, %(check)d lines of checks dropped" % counts)
