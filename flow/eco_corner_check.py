# =============================================================================
# eco_corner_check.py : corner spacing of the touched nets in their window
# =============================================================================
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_corners as corners  # noqa: E402

IN_DB    = os.environ["IN_DB"]
NETS     = os.environ["ECO_NETS"]
WINDOW   = os.environ["ECO_CHECK_BOX"]
REPORT   = os.environ["ECO_CORNER_REPORT"]
HIT_NETS = os.environ.get("ECO_CORNER_NETS", "")
POINTS   = os.environ.get("ECO_KEEPOUT_POINTS", "")
MARKERS  = os.environ.get("ECO_ROUTE_REPORT", "")
KEEPOUTS = os.environ.get("ECO_KEEPOUTS", "")
REACH    = int(float(os.environ.get("ECO_CORNER_REACH", "1.0")) * 1000)

start = time.time()


def report(message):
    print(f"ECO-CORNERS {time.time() - start:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"ECO-CORNERS ERROR {message}", flush=True)
    sys.exit(1)


openroad.set_thread_count(int(os.environ.get("NUM_THREADS", "1")))
database = odb.dbDatabase.create()
odb.read_db(database, IN_DB)
block = database.getChip().getBlock()
if block.getDbUnitsPerMicron() != 1000:
    fail(f"the rule is written in nm, and the block has {block.getDbUnitsPerMicron()} units a micron")
with open(NETS) as handle:
    touched = [line.strip() for line in handle if line.strip()]
with open(WINDOW) as handle:
    x0, y0, x1, y1 = (int(value) for value in handle.read().split())
outer = (x0 - REACH, y0 - REACH, x1 + REACH, y1 + REACH)
report(f"read {IN_DB}, {len(touched)} touched nets, window ({x0} {y0}) ({x1} {y1})")


def in_reach(box):
    return not (box[3] < outer[0] or box[1] > outer[2] or box[4] < outer[1] or box[2] > outer[3])


# -----------------------------------------------------------------------------
# Metal in reach of the window
# -----------------------------------------------------------------------------
shapes = corners.Shapes()
for name in touched:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"touched net {name} has no wire in {IN_DB}")
wires = 0
for net in block.getNets():
    boxes = corners.special_boxes(net) if net.isSpecial() else corners.wire_boxes(net.getWire())
    for box in boxes:
        if in_reach(box):
            shapes.add(f"net:{net.getName()}", box)
            wires += 1
cells = 0
for inst in block.getInsts():
    bbox = inst.getBBox()
    if not in_reach(("", bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())):
        continue
    for owner, box in corners.cell_boxes(inst):
        shapes.add(owner, box)
        cells += 1
report(f"{wires} wire and {cells} cell boxes on {' and '.join(corners.LAYERS)} in reach")

# -----------------------------------------------------------------------------
# Corners of the touched nets
# -----------------------------------------------------------------------------
found = corners.hits(shapes, [f"net:{name}" for name in touched])
with open(REPORT, "w") as handle:
    for layer, owner, point, other_owner, other_point, gaps in found:
        line = (f"{layer} {owner} ({point[0] / 1000:.3f}, {point[1] / 1000:.3f}) "
                f"{other_owner} ({other_point[0] / 1000:.3f}, {other_point[1] / 1000:.3f}) {gaps[0]} x {gaps[1]} nm")
        handle.write(line + "\n")
        print(f"ECO-CORNERS hit {line}", flush=True)
# -----------------------------------------------------------------------------
# Router markers at keep-outs
# -----------------------------------------------------------------------------
# A routed net that meets a keep-out is held at its pin access, so the held
# net that owns the keep-out must move instead: it is routed in the next pass.
BOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
markers = []
if MARKERS:
    if not os.path.exists(MARKERS):
        fail(f"the router wrote no report {MARKERS}")
    kind, sources = None, []
    with open(MARKERS) as handle:
        for line in handle:
            if line.startswith("violation type: "):
                kind, sources = line.split(": ", 1)[1].strip(), []
            elif line.strip().startswith("srcs:"):
                sources = line.split(":", 1)[1].split()
            elif BOX.match(line):
                found_box = BOX.match(line)
                box = [round(float(found_box.group(i)) * 1000) for i in range(1, 5)]
                markers.append((kind, found_box.group(5), box, sources))
            elif line.strip():
                fail(f"router report line not understood: {line.rstrip()}")
keepouts = []
if KEEPOUTS and os.path.exists(KEEPOUTS):
    with open(KEEPOUTS) as handle:
        for line in handle:
            layer, x, y, owner = line.split()
            keepouts.append((layer, int(x), int(y), owner))
# From the second pass on, a held net at a hit is routed again too, since a
# net that meets a held corner once more tends to meet another after each pass.
FREE = os.environ.get("ECO_CORNER_FREE", "0") == "1"
again = {owner[4:] for _, owner, _, _, _, _ in found}
again |= {other[4:] for _, _, _, other, _, _ in found if other[4:] in touched or FREE and other.startswith("net:")}
for kind, layer, box, sources in markers:
    names = {source[4:] for source in sources if source.startswith("net:")}
    again |= names
    owners = set()
    if "obstruction:" in sources:
        owners = {owner for keep_layer, x, y, owner in keepouts if keep_layer == layer
                  and box[0] - corners.SPACING <= x <= box[2] + corners.SPACING
                  and box[1] - corners.SPACING <= y <= box[3] + corners.SPACING}
        again |= {owner[4:] for owner in owners if owner.startswith("net:")}
    print(f"ECO-CORNERS marker {kind} {layer} ({' '.join(f'{value / 1000:.3f}' for value in box)}) "
          f"{' '.join(sorted(names))} keep-outs of {' '.join(sorted(owners)) or 'none'}", flush=True)

# The next pass routes these nets again, with keep-outs at the held corners
# near both points of each hit.
if HIT_NETS:
    with open(HIT_NETS, "w") as handle:
        handle.writelines(name + "\n" for name in sorted(again))
if POINTS:
    with open(POINTS, "a") as handle:
        for layer, _, point, _, other_point, _ in found:
            handle.write(f"{layer} {point[0]} {point[1]}\n{layer} {other_point[0]} {other_point[1]}\n")
report(f"{len(found)} corners within the corner spacing of a routed net's, {len(markers)} router markers, "
       f"{len(again)} nets to route again; report {REPORT}")
if found or markers:
    sys.exit(3)
