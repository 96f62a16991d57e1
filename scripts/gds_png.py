"""Picture of a routed GDS: wires by layer over the cells' outlines.

usage: $PYTHON_EXE scripts/gds_png.py GDS PNG [WIDTH]
Layers are the kit's GDS numbers for M3 to M9; M1, M2 (whose rails would cover every row) and
the cells' inner layers are left out, so the picture shows the routing, the power mesh and
where the macros sit.
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# kit layer numbers (datatype 0) and colours, lower metals first so the mesh draws on top
LAYERS = [
    (30, "M3", 0x30A060),
    (40, "M4", 0xC09030),
    (50, "M5", 0xB04040),
    (60, "M6", 0x8050B0),
    (70, "M7", 0x40A0A0),
    (80, "M8", 0x808080),
    (90, "M9", 0x505050),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.clear_layers()
for number, name, colour in LAYERS:
    if layout.find_layer(number, 0) is None:
        raise SystemExit("gds_png: layer %s (%d/0) is not in %s" % (name, number, gds))
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    # the mesh is drawn as outlines, so the signal wires under it stay visible
    props.dither_pattern = 1 if name in ("M8", "M9") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print("wrote %s (%d x %d)" % (png, width, height))
