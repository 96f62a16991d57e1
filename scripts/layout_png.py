"""Placement picture of a DEF, cells coloured by unit under the M8 and M9 straps of the grid
(python3 scripts/layout_png.py DEF PNG [WIDTH [START_DEF]]). Spare cells are drawn black, each
cluster inside a black box. Given the DEF that an ECO started from, the cells that are new,
moved or resized are drawn black and the others paler."""

import glob
import os
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    (r"^g_lane\\?\[0\\?\]", (230, 80, 60)),
    (r"^g_lane\\?\[1\\?\]", (240, 150, 50)),
    (r"^g_lane\\?\[2\\?\]", (60, 160, 80)),
    (r"^g_lane\\?\[3\\?\]", (40, 120, 200)),
    (r"^u_context_rf", (150, 90, 190)),
    (r"^u_cmd", (220, 200, 40)),
    (r"^u_gate_io", (90, 200, 200)),
    (r"^u_sum", (200, 90, 150)),
    (r"^u_hb1", (120, 120, 40)),
    (r"^u_hb2", (40, 90, 90)),
]
SPARE = re.compile(r"^(spare_\w+_\d+)_[a-z0-9]+$")
SPARE_MARK = 2.5
OTHER = (170, 170, 170)
MACRO = (60, 60, 60)


def masters():
    sizes = {}
    lefs = glob.glob(os.environ["FLOW_HOME"] + "/platforms/asap7/lef/*.lef")
    for path in lefs:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def parse(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section)
    blockages = []
    if "\nBLOCKAGES" in text:
        part = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for rect in re.findall(r"PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part, re.S):
            blockages.append([int(v) / units for v in rect])
    straps = []
    if "\nSPECIALNETS" in text:
        part = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        pattern = r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for layer, wide, x0, y0, x1, y1 in re.findall(pattern, part):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((layer, int(wide) / units, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return units, die, cells, blockages, straps


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    sizes = masters()
    units, die, cells, blockages, straps = parse(source)
    start = None
    if len(sys.argv) > 4:
        start_units, _, start_cells, _, _ = parse(sys.argv[4])
        start = {name: (master, x, y) for name, master, x, y, orient in start_cells}
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    patterns = [(re.compile(pattern), np.array(colour, dtype=np.uint8)) for pattern, colour in UNITS]

    def paint(x0, y0, x1, y1, colour):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = height - max(int((y1 - die[1]) * scale), 1)
        bottom = height - int((y0 - die[1]) * scale)
        image[max(top, 0):max(bottom, top + 1), max(left, 0):right] = colour

    spares = {}
    for x0, y0, x1, y1 in blockages:
        paint(x0, y0, x1, y1, np.array((225, 225, 235), dtype=np.uint8))
    for name, master, x, y, orient in cells:
        x_text, y_text = x, y
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            colour = np.array(MACRO, dtype=np.uint8)
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            colour = next((c for p, c in patterns if p.search(name)), np.array(OTHER, dtype=np.uint8))
            if start is not None:
                if start.get(name) == (master, x_text, y_text):
                    colour = (255 - (255 - colour) * 0.45).astype(np.uint8)
                else:
                    colour = np.array((0, 0, 0), dtype=np.uint8)
        spare = SPARE.match(name)
        if spare:
            colour = np.array((0, 0, 0), dtype=np.uint8)
            box = spares.get(spare.group(1), (x, y, x + w, y + h))
            spares[spare.group(1)] = (min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h))
        paint(x, y, x + w, y + h, colour)

    # straps drawn see-through, so the cells under them stay visible
    for layer, wide, x0, y0, x1, y1 in straps:
        left = int((min(x0, x1) - wide / 2 - die[0]) * scale)
        right = max(left + 1, int((max(x0, x1) + wide / 2 - die[0]) * scale))
        top = height - max(int((max(y0, y1) + wide / 2 - die[1]) * scale), 1)
        bottom = max(top + 1, height - int((min(y0, y1) - wide / 2 - die[1]) * scale))
        area = image[max(top, 0):bottom, max(left, 0):right]
        area[:] = (area * 0.75 + np.array((40, 40, 40)) * 0.25).astype(np.uint8)

    # a box round each spare cluster, one pixel wide, so that the small clusters can be found
    black = np.array((0, 0, 0), dtype=np.uint8)
    line = 1 / scale
    for x0, y0, x1, y1 in spares.values():
        left, right = x0 - SPARE_MARK, x1 + SPARE_MARK
        bottom, top = y0 - SPARE_MARK, y1 + SPARE_MARK
        paint(left, bottom, right, bottom + line, black)
        paint(left, top - line, right, top, black)
        paint(left, bottom, left + line, top, black)
        paint(right - line, bottom, right, top, black)
    write_png(target, image)


if __name__ == "__main__":
    main()
