"""Windows that a sign-off DRC run cut from the layout, as boxes in um.

usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER
Each windowN.gds of the folder keeps the die's outline, the cells of one window and the wires
that cross it; the box is the extent of the cells' own layers (GDS layers below 19, M1).
"""

import glob
import re
import sys

import klayout.db as db

folder = sys.argv[1]
paths = sorted(glob.glob(folder + "/window*.gds"), key=lambda p: int(re.search(r"window(\d+)", p).group(1)))
if not paths:
    sys.exit("drc_windows: no window GDS in " + folder)
for path in paths:
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    window = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer < 19:
            window += top.dbbox_per_layer(index)
    name = re.search(r"(window\d+)", path).group(1)
    if window.empty():
        print(f"{name:9s} no cells (over an SRAM or a blockage)")
    else:
        print(f"{name:9s} {window.left:8.2f} {window.bottom:8.2f} {window.right:8.2f} {window.top:8.2f}")
