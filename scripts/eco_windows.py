"""DRC windows that an ECO touched: tiles that hold an added or removed cell or a rerouted net.

usage: python3 scripts/eco_windows.py START_DEF ECO_DEF
The tiles are those of scripts/drc_windows.py (the die cut into equal tiles of at most 10 um a
side, counted from 0 at the lower left). A net is rerouted when its routing in the ECO's DEF
differs from the start's; every point of its changed routing marks its tile. Fill, decap and
tap cells are left out of the cell comparison, since fill is placed again around new cells.
"""

import collections
import math
import re
import sys

TILE = 10.0
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_)")


def read(path):
    units = 1000.0
    die = None
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
        elif line.startswith("COMPONENTS"):
            section = "cells"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END"):
            section = None
        elif section == "cells":
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match and not FILL.match(match.group(2)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                text = []
                nets[current] = text
            elif current is not None:
                text.append(line.strip())
    if die is None:
        sys.exit(f"eco_windows: no DIEAREA in {path}")
    return units, die, cells, {name: "\n".join(lines) for name, lines in nets.items()}


def points(routing, units):
    # a patch (RECT) is given relative to the point before it
    routing = re.sub(r"RECT \( [^)]*\)", "", routing)
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", routing):
        if x != "*" and y != "*":
            yield int(x) / units, int(y) / units


def main():
    start_units, die, start_cells, start_nets = read(sys.argv[1])
    units, eco_die, eco_cells, eco_nets = read(sys.argv[2])
    if eco_die != die:
        sys.exit("eco_windows: the two DEFs have different dies")
    columns = math.ceil(die[0] / TILE - 1e-6)
    rows = math.ceil(die[1] / TILE - 1e-6)
    width = die[0] / columns
    height = die[1] / rows

    def tile(x, y):
        return min(columns - 1, max(0, int(x // width))), min(rows - 1, max(0, int(y // height)))

    added = collections.Counter()
    removed = collections.Counter()
    rerouted = collections.defaultdict(set)
    for name, (master, x, y) in eco_cells.items():
        if start_cells.get(name, (None, None, None))[1:] != (x, y):
            added[tile(x, y)] += 1
    for name, (master, x, y) in start_cells.items():
        if name not in eco_cells:
            removed[tile(x, y)] += 1
    changed = [name for name in eco_nets if eco_nets[name] != start_nets.get(name)]
    for name in changed:
        for x, y in points(eco_nets[name], units):
            rerouted[tile(x, y)].add(name)

    tiles = sorted(set(added) | set(removed) | set(rerouted))
    print(f"grid of {columns} columns of {width:.3f} um by {rows} rows of {height:.3f} um")
    print(f"cells added or moved {sum(added.values())}, removed {sum(removed.values())}, nets rerouted {len(changed)}")
    print(f"tiles touched {len(tiles)}")
    print(f"{'tile':8} {'added':>6} {'removed':>8} {'nets':>6}")
    for column, row in tiles:
        key = (column, row)
        print(f"{column},{row:<6} {added[key]:6d} {removed[key]:8d} {len(rerouted[key]):6d}")


if __name__ == "__main__":
    main()
