# =============================================================================
# layout_picture.py : PNG of a database by unit, SRAMs and clocks
# =============================================================================
# Run as: openroad -python -exit scripts/layout_picture.py IN.odb OUT.png [WIDTH]
import os
import re
import struct
import sys
import zlib

import numpy as np
import odb

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
# The legend strip below the die has one box for each entry, in this order.
COLOURS = {
    "u_acq":      (214, 96, 77),
    "u_frontend": (244, 165, 130),
    "u_fifo":     (253, 219, 199),
    "u_regroup":  (209, 229, 240),
    "u_blkbuf":   (146, 197, 222),
    "u_chanest":  (67, 147, 195),
    "u_seq":      (33, 102, 172),
    "u_fwd":      (27, 120, 55),
    "u_mmse":     (166, 219, 160),
    "u_binmul":   (90, 174, 97),
    "u_inv":      (118, 42, 131),
    "u_tracker":  (194, 165, 207),
    "u_ring":     (191, 129, 45),
}
OTHER      = (190, 190, 190)
SRAM       = (120, 120, 120)
SRAM_EDGE  = (0, 0, 0)
CLOCK_CELL = (255, 0, 255)
CLOCK_WIRE = (20, 20, 20)
# Leaf nets reach every register and would cover the die, so they only shade
# the cells below them.
LEAF_SHADE = 0.3
BACKGROUND = (255, 255, 255)
LEGEND     = list(COLOURS.values()) + [OTHER, SRAM, CLOCK_CELL, CLOCK_WIRE]

# Buffers, inverters, clock gates and root switches carry a clock on. Any
# other cell with a clock pin ends the tree.
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG|OR2)")
SKIPPED   = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# An unrouted clock net with more sinks than this is drawn as its bounding box,
# because a star of lines to every register hides the cells below.
STAR_SINKS = 64


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"layout_picture: no database {sys.argv[1]}")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
legend_height = 24
pixels = np.zeros((height + legend_height, width, 3))
pixels[:, :] = BACKGROUND


def column(x):
    return min(width - 1, max(0, int((x - die.xMin()) * scale)))


def row(y):
    return min(height - 1, max(0, height - 1 - int((y - die.yMin()) * scale)))


def bounds(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def paint(rows, columns, colour, alpha):
    pixels[rows, columns] = (1 - alpha) * pixels[rows, columns] + alpha * np.array(colour)


def fill(x_min, y_min, x_max, y_max, colour, least=1, alpha=1.0):
    x0 = column(x_min)
    x1 = max(x0 + least, column(x_max) + 1)
    y0 = row(y_max)
    y1 = min(height, max(y0 + least, row(y_min) + 1))
    paint(slice(y0, y1), slice(x0, x1), colour, alpha)


def line(x0, y0, x1, y1, colour, alpha=1.0):
    column0, row0, column1, row1 = column(x0), row(y0), column(x1), row(y1)
    steps = max(abs(column1 - column0), abs(row1 - row0)) + 1
    columns = np.linspace(column0, column1, steps).round().astype(int)
    rows = np.linspace(row0, row1, steps).round().astype(int)
    paint(rows, columns, colour, alpha)


def centre(x_min, y_min, x_max, y_max):
    return (x_min + x_max) // 2, (y_min + y_max) // 2


# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
# A net is a clock net if it has the CLOCK type or reaches a clock pin, and so
# is every net that a tree cell passes it on to or takes it from. Only the CLK
# pin of a clock gate carries the clock.
def is_tree_cell(inst):
    return TREE_CELL.match(inst.getMaster().getName()) is not None


def carries_clock(iterm):
    if not iterm.isInputSignal():
        return False
    name = iterm.getInst().getMaster().getName()
    return not name.startswith("ICG") or iterm.getMTerm().getName() == "CLK"


pending = []
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        pending.append(net)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
            pending.append(iterm.getNet())

# A trunk net drives further tree cells, a leaf net drives registers only. The
# dummy loads of the tree builder drive nothing and leave a leaf net a leaf.
clock_nets = {}
tree_cells = {}
trunks = set()
while pending:
    net = pending.pop()
    if net.getId() in clock_nets or net.getSigType() in ("POWER", "GROUND"):
        continue
    clock_nets[net.getId()] = net
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not is_tree_cell(inst):
            continue
        tree_cells[inst.getId()] = inst
        if iterm.isOutputSignal():
            neighbours = [other for other in inst.getITerms() if carries_clock(other)]
        elif carries_clock(iterm):
            neighbours = [other for other in inst.getITerms() if other.isOutputSignal()]
        else:
            neighbours = []
        neighbours = [other.getNet() for other in neighbours if other.getNet() is not None]
        if neighbours and not iterm.isOutputSignal():
            trunks.add(net.getId())
        pending.extend(neighbours)

# -----------------------------------------------------------------------------
# Cells and SRAMs
# -----------------------------------------------------------------------------
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or SKIPPED.match(master.getName()):
        continue
    if master.isBlock():
        srams.append(bounds(inst.getBBox()))
        continue
    unit = inst.getName().split(".")[0].split("/")[0]
    fill(*bounds(inst.getBBox()), COLOURS.get(unit, OTHER))

margin = int(1.5 / scale)
for x_min, y_min, x_max, y_max in srams:
    fill(x_min, y_min, x_max, y_max, SRAM_EDGE)
    fill(x_min + margin, y_min + margin, x_max - margin, y_max - margin, SRAM)

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# Routed nets are drawn from their wire segments and globally routed ones along
# the middle of each guide. A net with neither is drawn as lines from its
# driver to every sink, or as its bounding box if it has many sinks.
counts = {"wire": 0, "guide": 0, "star": 0, "box": 0}
for net in clock_nets.values():
    alpha = 1.0 if net.getId() in trunks else LEAF_SHADE
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isSegment():
                    fill(*bounds(shape.shape.getBox()), CLOCK_WIRE, alpha=alpha)
        counts["wire"] += 1
        continue

    guides = list(net.getGuides())
    if guides:
        for guide in guides:
            x_min, y_min, x_max, y_max = bounds(guide.getBox())
            x, y = centre(x_min, y_min, x_max, y_max)
            if x_max - x_min >= y_max - y_min:
                line(x_min, y, x_max, y, CLOCK_WIRE, alpha=alpha)
            else:
                line(x, y_min, x, y_max, CLOCK_WIRE, alpha=alpha)
        counts["guide"] += 1
        continue

    # Pins stand at the middle of their cells, which is close enough at this
    # scale and avoids the pin shapes, whose boxes SWIG copies.
    pins = [bounds(iterm.getInst().getBBox()) for iterm in net.getITerms()]
    drivers = [bounds(iterm.getInst().getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = bounds(pin.getBBox())
            pins.append(box)
            if bterm.getIoType() == "INPUT":
                drivers.append(box)
    if len(pins) < 2:
        continue
    if drivers and len(pins) <= STAR_SINKS + 1:
        x0, y0 = centre(*drivers[0])
        for pin in pins:
            line(x0, y0, *centre(*pin), CLOCK_WIRE, alpha=alpha)
        counts["star"] += 1
    else:
        x_min = min(pin[0] for pin in pins)
        y_min = min(pin[1] for pin in pins)
        x_max = max(pin[2] for pin in pins)
        y_max = max(pin[3] for pin in pins)
        line(x_min, y_min, x_max, y_min, CLOCK_WIRE, alpha=alpha)
        line(x_min, y_max, x_max, y_max, CLOCK_WIRE, alpha=alpha)
        line(x_min, y_min, x_min, y_max, CLOCK_WIRE, alpha=alpha)
        line(x_max, y_min, x_max, y_max, CLOCK_WIRE, alpha=alpha)
        counts["box"] += 1

# Tree cells go on top of the wires, at least 2 pixels wide so that the
# smallest buffers stay visible.
for inst in tree_cells.values():
    fill(*bounds(inst.getBBox()), CLOCK_CELL, least=2)

# -----------------------------------------------------------------------------
# Legend strip
# -----------------------------------------------------------------------------
gap = 6
box_width = min(40, (width - gap) // len(LEGEND) - gap)
for index, colour in enumerate(LEGEND):
    left = gap + index * (box_width + gap)
    top = height + 6
    pixels[top:top + 14, left:left + box_width] = (0, 0, 0)
    pixels[top + 1:top + 13, left + 1:left + box_width - 1] = colour

write_png(sys.argv[2], pixels)
print(f"picture {sys.argv[2]}: {width} x {height + legend_height} pixels, {len(srams)} SRAMs, "
      f"{len(tree_cells)} clock tree cells, {len(clock_nets)} clock nets "
      f"({counts['wire']} routed, {counts['guide']} guides, {counts['star']} lines, {counts['box']} boxes)")
