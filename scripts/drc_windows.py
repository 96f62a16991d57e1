"""Windows that a sign-off DRC run cut from the layout, as tiles of the die and boxes in um.

usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [LAYOUT_GDS]
Each windowN.gds of the folder keeps the die's outline, the cells and vias of one window and the
wires that cross it. The tile is the window's column and row in the die's grid, counted from 0
at the lower left corner. The box is the extent of the cells' own layers (GDS layers below 19,
M1), and a window over an SRAM or a blockage may have none.
Given the GDS that the run checked, each window is matched with the cells and vias that its tile
holds there, which settles windows that lie partly or wholly beside the rows (at the SRAMs, the
placement blockages and the die edges). The script exits with 1 when a window is not clearly on
one tile or when two windows of the folder fall on one tile.
"""

import glob
import math
import re
import sys

import klayout.db as db

# As measured on release 1.0's draws, the deck cuts the die into equal tiles of at most 10 um
# a side, and keeps every cell and via within 0.6 um of the tile. Tap cells also come from
# further along the row, so a window can hold a tap and nothing else of the rows.
TILE = 10.0
HALO = 0.6

# cell boundary, then the cuts V1 to V8
LAYERS = [100, 21, 25, 35, 45, 55, 65, 75, 85]


class Grid:
    def __init__(self, die):
        self.columns = math.ceil(die.width() / TILE - 1e-6)
        self.rows = math.ceil(die.height() / TILE - 1e-6)
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def window(self, tile):
        column, row = tile
        return db.DBox(column * self.width - HALO, row * self.height - HALO,
                       (column + 1) * self.width + HALO, (row + 1) * self.height + HALO)

    def tiles(self, box):
        """Tiles whose window overlaps the box."""
        first_column = max(0, math.floor((box.left - HALO) / self.width))
        last_column = min(self.columns - 1, math.ceil((box.right + HALO) / self.width) - 1)
        first_row = max(0, math.floor((box.bottom - HALO) / self.height))
        last_row = min(self.rows - 1, math.ceil((box.top + HALO) / self.height) - 1)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                yield column, row


def key(layer, box):
    return layer, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)


def marks(layout, cell, region=None):
    """Cell outlines and via cuts, flat, within the region if one is given."""
    found = set()
    for layer in LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        if region is None:
            shapes = cell.begin_shapes_rec(index)
        else:
            shapes = cell.begin_shapes_rec_overlapping(index, region)
        while not shapes.at_end():
            found.add(key(layer, shapes.shape().dbbox().transformed(shapes.dtrans())))
            shapes.next()
    return found


def place(own, grid, checked):
    """The window's tile, and whether the choice is in doubt."""
    votes = {}
    for mark in own:
        for tile in grid.tiles(db.DBox(*mark[1:])):
            votes[tile] = votes.get(tile, 0) + 1
    if checked is None:
        def score(tile):
            return votes[tile] / len(own)
    else:
        def score(tile):
            other = marks(checked, checked.top_cell(), grid.window(tile))
            return len(own & other) / len(own | other)
    # the window's own tile holds nearly every mark, so tiles with few votes are not scored
    scores = {tile: score(tile) for tile in votes if 2 * votes[tile] >= max(votes.values())}
    ranked = sorted(scores, key=scores.get, reverse=True)
    doubtful = scores[ranked[0]] < 0.9 or (len(ranked) > 1 and scores[ranked[1]] == scores[ranked[0]])
    return ranked[0], doubtful


folder = sys.argv[1]
paths = sorted(glob.glob(folder + "/window*.gds"), key=lambda p: int(re.search(r"window(\d+)", p).group(1)))
if not paths:
    sys.exit("drc_windows: no window GDS in " + folder)
checked = None
if len(sys.argv) > 2:
    checked = db.Layout()
    checked.read(sys.argv[2])

grid = None
owners = {}
status = 0
for path in paths:
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    name = re.search(r"(window\d+)", path).group(1)
    if grid is None:
        grid = Grid(top.dbbox())

    own = marks(layout, top)
    if not own:
        print(f"{name:9s} no cells or vias")
        continue
    tile, doubtful = place(own, grid, checked)
    if doubtful:
        print(f"drc_windows: {name} is not clearly on tile {tile[0]} {tile[1]}", file=sys.stderr)
        status = 1
    if tile in owners:
        print(f"drc_windows: {owners[tile]} and {name} fall on tile {tile[0]} {tile[1]}", file=sys.stderr)
        status = 1
    owners[tile] = name

    window = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer < 19:
            window += top.dbbox_per_layer(index)
    if window.empty():
        print(f"{name:9s} {tile[0]:3d} {tile[1]:3d}  no cells (over an SRAM or a blockage)")
    else:
        print(f"{name:9s} {tile[0]:3d} {tile[1]:3d}  {window.left:8.2f} {window.bottom:8.2f} {window.right:8.2f} {window.top:8.2f}")
sys.exit(status)
