# =============================================================================
# readback_lef.py : abstract LEF read back against the final database
# =============================================================================
import json
import os
import sys

import odb

# Layers that the abstract must block everywhere outside its pins
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL lef {text}")


def um(value):
    return value / 1000.0


def side_of(box, width, height):
    sides = []
    if box[1] == 0:
        sides.append("west")
    if box[3] == width:
        sides.append("east")
    if box[2] == 0:
        sides.append("south")
    if box[4] == height:
        sides.append("north")
    if {"south", "north"} <= set(sides):
        return "top"
    return " ".join(sides) or "inside"


def covered_area(rectangles, width, height):
    # Sweep the x intervals and merge the y intervals of every rectangle that
    # spans each, clipped to the die.
    clipped = [(max(0, x1), max(0, y1), min(width, x2), min(height, y2)) for x1, y1, x2, y2 in rectangles]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
block_db = odb.dbDatabase.create()
odb.read_db(block_db, os.environ["IN_DB"])
block = block_db.getChip().getBlock()
die = block.getDieArea()
origin_x, origin_y = die.xMin(), die.yMin()
width, height = die.dx(), die.dy()

expected = {}
for bterm in block.getBTerms():
    shapes = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            shapes.add((box.getTechLayer().getName(), box.xMin() - origin_x, box.yMin() - origin_y,
                        box.xMax() - origin_x, box.yMax() - origin_y))
    expected[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}

# The outline frozen in the flow's settings
row_height = block.getRows()[0].getSite().getHeight()
margin = round(float(os.environ["FP_CORE_MARGIN"]) * 1000)
frozen = (round(float(os.environ["FP_CORE_WIDTH"]) * 1000) + 2 * margin,
          int(os.environ["FP_CORE_ROWS"]) * row_height + 2 * margin)
if (width, height) != frozen:
    fail(f"database die {um(width):.3f} x {um(height):.3f} um, frozen outline {um(frozen[0]):.3f} x {um(frozen[1]):.3f} um")

# -----------------------------------------------------------------------------
# Abstract, read as a library cell
# -----------------------------------------------------------------------------
view_db = odb.dbDatabase.create()
odb.read_lef(view_db, os.environ["TECH_LEF"])
odb.read_lef(view_db, os.environ["VIEW_LEF"])
master = view_db.findMaster(os.environ.get("TOP", "fde"))
if master is None:
    fail(f"no macro {os.environ.get('TOP', 'fde')} in {os.environ['VIEW_LEF']}")
    sys.exit(1)

if (master.getWidth(), master.getHeight()) != (width, height):
    fail(f"size {um(master.getWidth()):.3f} x {um(master.getHeight()):.3f} um, die {um(width):.3f} x {um(height):.3f} um")
print(f"  lef size {um(master.getWidth()):.3f} x {um(master.getHeight()):.3f} um, die {um(width):.3f} x {um(height):.3f} um")

found = {}
for mterm in master.getMTerms():
    shapes = set()
    for pin in mterm.getMPins():
        for box in pin.getGeometry():
            shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    found[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes}

# ---- pins -------------------------------------------------------------------
pins = []
for name in sorted(set(expected) | set(found)):
    if name not in found:
        fail(f"pin {name} of the database is missing")
        continue
    if name not in expected:
        fail(f"pin {name} is not a port of the database")
        continue
    ours, theirs = found[name], expected[name]
    for key in ("direction", "use"):
        if ours[key] != theirs[key]:
            fail(f"pin {name} {key} {ours[key]}, database {theirs[key]}")
    if ours["shapes"] != theirs["shapes"]:
        extra = sorted(ours["shapes"] - theirs["shapes"])
        lost = sorted(theirs["shapes"] - ours["shapes"])
        shown = lambda shapes: ", ".join(f"{s[0]} ({um(s[1]):.3f} {um(s[2]):.3f} {um(s[3]):.3f} {um(s[4]):.3f})"
                                         for s in shapes[:2])
        fail(f"pin {name}: the LEF has {shown(extra) or 'no other shape'}, the database {shown(lost) or 'no other shape'}")
    for shape in sorted(theirs["shapes"]):
        if side_of(shape, width, height) == "inside":
            fail(f"pin {name}: a {shape[0]} shape lies inside the die, on no edge")
    sides = {side_of(shape, width, height) for shape in ours["shapes"]} - {"inside"}
    layers = {shape[0] for shape in ours["shapes"]}
    first = min(theirs["shapes"], key=lambda shape: (shape[1], shape[2]))
    pins.append({"name": name, "direction": theirs["direction"], "use": theirs["use"],
                 "side": " ".join(sorted(sides)), "layer": " ".join(sorted(layers)),
                 "shapes": [[shape[0]] + [um(value) for value in shape[1:]] for shape in sorted(theirs["shapes"])],
                 "x_um": um((first[1] + first[3]) / 2), "y_um": um((first[2] + first[4]) / 2)})
print(f"  lef {len(found)} pins, database {len(expected)} ports")

# ---- obstructions -------------------------------------------------------------
coverage = {}
for layer in sorted({box.getTechLayer().getName() for box in master.getObstructions()} | set(BLOCKED_LAYERS)):
    rectangles = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in master.getObstructions() if box.getTechLayer().getName() == layer]
    rectangles += [shape[1:] for entry in found.values() for shape in entry["shapes"] if shape[0] == layer]
    share = covered_area(rectangles, width, height) / (width * height)
    coverage[layer] = share
    if layer in BLOCKED_LAYERS and share < 1.0:
        fail(f"obstructions and pins cover {100 * share:.3f} % of {layer}, not all of it")
print("  lef obstructions: " + ", ".join(f"{layer} {100 * share:.1f} %" for layer, share in coverage.items()))

with open(os.environ["OUT_JSON"], "w") as handle:
    json.dump({"die_um": [um(width), um(height)], "size_um": [um(master.getWidth()), um(master.getHeight())],
               "pins": pins, "coverage": coverage, "failures": failures}, handle, indent=1)
print(f"VIEWS lef: {'pass' if not failures else f'{len(failures)} failures'}")
sys.exit(1 if failures else 0)
