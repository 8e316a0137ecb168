import struct
import sys
import zlib

import odb

# Draws a placed database as a PNG: macros and hard blocks grey, standard
# cells coloured by their top-level instance, pins black. Taps are left out.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
output = sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]
palette = {}
colours = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
           (240, 50, 230), (128, 128, 0), (0, 128, 128), (170, 110, 40), (128, 0, 0), (0, 0, 128)]


def fill(x_low, y_low, x_high, y_high, colour):
    for y in range(max(0, y_low), min(height, y_high + 1)):
        row = image[height - 1 - y]
        for x in range(max(0, x_low), min(width, x_high + 1)):
            row[x] = colour


def pixel(value):
    return int(value / units * scale)


# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x_low, x_high = pixel(box.xMin()), pixel(box.xMax())
    y_low, y_high = pixel(box.yMin()), pixel(box.yMax())
    if master.isBlock():
        fill(x_low, y_low, x_high, y_high, (150, 150, 150))
        continue
    if master.getName().startswith("TAP"):
        continue
    name = inst.getName()
    group = name.split(".")[0] if "." in name else "top"
    if group not in palette:
        palette[group] = colours[len(palette) % len(colours)]
    fill(x_low, y_low, max(x_low, x_high - 1), max(y_low, y_high - 1), palette[group])

# PINS
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = pixel((box.xMin() + box.xMax()) / 2)
            y = pixel((box.yMin() + box.yMax()) / 2)
            fill(x - 1, y - 1, x + 1, y + 1, (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + bytes([value for colour in row for value in colour]) for row in image)


def chunk(kind, data):
    body = struct.pack(">I", len(data)) + kind + data
    return body + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(output, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("picture:", output, "groups", ", ".join(f"{group} {colour}" for group, colour in palette.items()))
