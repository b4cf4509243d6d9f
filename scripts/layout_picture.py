# Draws the placed block as a PNG: openroad -python -exit scripts/layout_picture.py ODB PNG [--spares]
# With --spares the spare cells are drawn in green with a frame round each group, in place of the straps,
# and the spares that an ECO has put in use in red.
import re
import struct
import sys
import zlib

import odb

SCALE = 4  # pixels per um

spare_map = "--spares" in sys.argv[3:]
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * SCALE) + 1
height = int(die.dy() / units * SCALE) + 1

# CELL DENSITY
# Each pixel gets the share of its area that standard cells cover, shaded from white to grey.
cover = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0, y0 = box.xMin() / units * SCALE, box.yMin() / units * SCALE
    x1, y1 = box.xMax() / units * SCALE, box.yMax() / units * SCALE
    if master.isBlock():
        macros.append((x0, y0, x1, y1))
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for row in range(int(y0), min(int(y1) + 1, height)):
        overlap_y = min(y1, row + 1) - max(y0, row)
        for column in range(int(x0), min(int(x1) + 1, width)):
            overlap_x = min(x1, column + 1) - max(x0, column)
            if overlap_x > 0 and overlap_y > 0:
                cover[row][column] += overlap_x * overlap_y

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        level = int(255 - 170 * min(cover[row][column], 1.0))
        pixels[row][column] = (level, level, level)

# MACROS
for x0, y0, x1, y1 in macros:
    for row in range(int(y0), min(int(y1), height)):
        for column in range(int(x0), min(int(x1), width)):
            edge = row in (int(y0), int(y1) - 1) or column in (int(x0), int(x1) - 1)
            pixels[row][column] = (20, 40, 120) if edge else (70, 110, 200)

# SPARE GROUPS
groups = {}
for inst in block.getInsts() if spare_map else []:
    match = re.match(r"spare_(g\d+)_", inst.getName())
    if not match:
        continue
    box = inst.getBBox()
    groups.setdefault(match.group(1), []).append(box)
    in_use = not inst.getMaster().getName().startswith("TIELO") and any(
        iterm.isOutputSignal() and iterm.getNet() is not None
        and any(load.isInputSignal() for load in iterm.getNet().getITerms())
        for iterm in inst.getITerms())
    for row in range(int(box.yMin() / units * SCALE), min(int(box.yMax() / units * SCALE) + 1, height)):
        for column in range(int(box.xMin() / units * SCALE), min(int(box.xMax() / units * SCALE) + 1, width)):
            pixels[row][column] = (220, 40, 20) if in_use else (20, 170, 40)
margin = 1.5 * units
for boxes in groups.values():
    x0 = max(int((min(box.xMin() for box in boxes) - margin) / units * SCALE), 0)
    y0 = max(int((min(box.yMin() for box in boxes) - margin) / units * SCALE), 0)
    x1 = min(int((max(box.xMax() for box in boxes) + margin) / units * SCALE), width - 1)
    y1 = min(int((max(box.yMax() for box in boxes) + margin) / units * SCALE), height - 1)
    for column in range(x0, x1 + 1):
        pixels[y0][column] = pixels[y1][column] = (0, 90, 20)
    for row in range(y0, y1 + 1):
        pixels[row][x0] = pixels[row][x1] = (0, 90, 20)

# M9 AND M8 STRAPS
colours = {"M8": (230, 150, 30), "M9": (200, 40, 40)}
for net in [] if spare_map else block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in colours:
                continue
            x0, y0 = shape.xMin() / units * SCALE, shape.yMin() / units * SCALE
            x1, y1 = shape.xMax() / units * SCALE, shape.yMax() / units * SCALE
            for row in range(int(y0), min(int(y1) + 1, height)):
                for column in range(int(x0), min(int(x1) + 1, width)):
                    pixels[row][column] = colours[layer.getName()]

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[height - 1 - row] for value in pixel) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
