import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

odb_file = sys.argv[1]
png_file = sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 1000.0 / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    if outline:
        image[y0:y1, [x0, x1 - 1]] = colour
        image[[y0, y1 - 1], x0:x1] = colour
    else:
        image[y0:y1, x0:x1] = colour


# supply straps on TopMetal2, faint
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    tint = (255, 225, 225) if net.getSigType() == "POWER" else (225, 225, 255)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                fill(box, tint)

# partitions, then cells coloured by placement region
palette = [(230, 120, 40), (40, 150, 70), (60, 90, 200), (200, 60, 160), (150, 110, 30), (30, 160, 170),
           (120, 60, 200)]
groups = {group.getName(): palette[index % len(palette)] for index, group in enumerate(block.getGroups())}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (200, 200, 200))
        fill(inst.getBBox(), (90, 90, 90), outline=True)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    group = inst.getGroup()
    colour = groups[group.getName()] if group else (110, 110, 110)
    fill(inst.getBBox(), colour)

# pins
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, (200, 0, 0))

fill(die, (0, 0, 0), outline=True)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture: {png_file}, {width} x {height} pixels")
