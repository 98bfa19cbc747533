# =============================================================================
# spare_picture.py : PNG of a database with its spare groups marked
# =============================================================================
# Run as: openroad -python -exit scripts/spare_picture.py IN.odb OUT.png [WIDTH]
import re
import struct
import sys
import zlib

import numpy as np
import odb

CELL      = (215, 215, 215)
SRAM      = (120, 120, 120)
SPARE     = (200, 0, 0)
FLOP      = (0, 90, 200)
BACKGROUND = (255, 255, 255)
GROUP = re.compile(r"^spare_(\d{3})_")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)


def fill(box, colour, grow=0):
    x0 = max(int((box[0] - die.xMin()) * scale) - grow, 0)
    x1 = min(int((box[2] - die.xMin()) * scale) + 1 + grow, width)
    y0 = max(int((die.yMax() - box[3]) * scale) - grow, 0)
    y1 = min(int((die.yMax() - box[1]) * scale) + 1 + grow, height)
    image[y0:y1, x0:x1] = colour


# Cells and SRAMs
groups = {}
for inst in block.getInsts():
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    name = inst.getName()
    master = inst.getMaster()
    if master.isBlock():
        fill(corners, SRAM)
    elif GROUP.match(name):
        group = groups.setdefault(GROUP.match(name).group(1), [corners, False])
        group[0] = (min(group[0][0], corners[0]), min(group[0][1], corners[1]),
                    max(group[0][2], corners[2]), max(group[0][3], corners[3]))
        if name.endswith(("_ff_adc", "_ff_ring")):
            group[1] = True
    elif not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        fill(corners, CELL)

# Spare groups, drawn larger than they are so that each shows
for corners, other_domain in groups.values():
    fill(corners, FLOP if other_domain else SPARE, grow=3)

write_png(sys.argv[2], image)
print(f"SPARE-PICTURE {len(groups)} groups, {width} x {height} pixels")
