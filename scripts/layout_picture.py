# Layout picture
#
# Run as: openroad -python scripts/layout_picture.py DATABASE PNG
# Draws the outline, the macros, the placed cells coloured by unit and the pins, about 1000 pixels wide.
import struct
import sys
import zlib

import odb

database_path, picture_path = sys.argv[1], sys.argv[2]

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 1000.0 / die.dx()
width = 1000
height = int(die.dy() * scale) + 1
pixels = bytearray([255] * (width * height * 3))


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) * scale))
    right = min(width - 1, int((x1 - die.xMin()) * scale))
    top = max(0, height - 1 - int((y1 - die.yMin()) * scale))
    bottom = min(height - 1, height - 1 - int((y0 - die.yMin()) * scale))
    for row in range(top, bottom + 1):
        start = (row * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


# Colour the units
unit_colours = [
    ("gen_lane", (220, 40, 40)),
    ("u_leakage", (240, 150, 30)),
    ("u_map_cache", (40, 160, 60)),
    ("u_line_assembler", (140, 60, 180)),
    ("u_sequencer", (30, 170, 200)),
    ("u_ingress", (200, 60, 160)),
    ("u_register_file", (200, 190, 30)),
]

# Draw the die and the rows
for row in block.getRows():
    box = row.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (215, 215, 215))

# Draw the cells and macros
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (60, 90, 170))
        continue
    if master.isFiller():
        continue
    colour = (120, 120, 120)
    for prefix, unit_colour in unit_colours:
        if inst.getName().startswith(prefix):
            colour = unit_colour
            break
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

# Mark the pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        size = int(4 / scale)
        fill(box.xMin() - size, box.yMin() - size, box.xMax() + size, box.yMax() + size, (0, 0, 0))

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("layout_picture: wrote %s, %d x %d pixels" % (picture_path, width, height))
