# Placement picture of a database: each cell drawn in the colour of its unit, macros in grey.
# Run as: openroad -python -no_splash -exit scripts/layout_picture.py DATABASE PICTURE
import os
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

database, picture = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = float(os.environ.get("PICTURE_SCALE", "6.0"))
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
image = numpy.full((height, width, 3), 16, dtype=numpy.uint8)

units = {
    "u_pipe": (230, 80, 60), "u_decode": (240, 200, 40), "u_shadow": (60, 180, 75),
    "u_trigger": (70, 130, 230), "u_wrinj": (240, 130, 40), "u_burst": (180, 90, 210),
    "u_alert": (70, 210, 210), "u_retry": (240, 60, 160), "u_event": (160, 220, 60),
    "u_trace": (250, 190, 190), "u_ahb": (0, 140, 140), "u_regs": (200, 160, 255),
}
other = (110, 110, 110)
macro = (200, 200, 200)

for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0 = int(box.xMin() / dbu * scale)
    x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = height - int(box.yMax() / dbu * scale)
    y1 = max(y0 + 1, height - int(box.yMin() / dbu * scale))
    if master.isBlock():
        image[y0:y1, x0:x1] = macro
        image[y0:y1, x0:x0 + 2] = (255, 255, 255)
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = inst.getName()
    colour = other
    for prefix, value in units.items():
        if name.startswith(prefix + ".") or name.startswith(prefix + "/") or name.startswith(prefix + "\\."):
            colour = value
            break
    image[y0:y1, x0:x1] = colour

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    handle.write(chunk(b"IEND", b""))
print(f"picture {picture}: {width} x {height}")
