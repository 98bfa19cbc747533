# =============================================================================
# eco_shapes.py : ECO window's wires by kind, for its picture
# =============================================================================
# Run as: openroad -python -exit scripts/eco_shapes.py ECO.odb TOUCHED ROUTED WINDOWS OUT.txt
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_corners  # noqa: E402

database_path, touched_path, routed_path, windows_path, out_path = sys.argv[1:6]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


touched = names(touched_path)
routed = names(routed_path) - touched
with open(windows_path) as handle:
    boxes = [[int(value) for value in line.split()] for line in handle if line.strip()]
window = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
layers = ("M2", "M3", "M4", "M5", "M6", "M7")


def inside(box):
    return not (box[3] < window[0] or box[1] > window[2] or box[4] < window[1] or box[2] > window[3])


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------
count = 0
with open(out_path, "w") as out:
    out.write(f"window {' '.join(str(value) for value in window)}\n")
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        kind = "touched" if name in touched else "moved" if name in routed else "held"
        for box in eco_corners.wire_boxes(net.getWire(), layers):
            if inside(box):
                out.write(f"{kind} {' '.join(str(value) for value in box[1:])}\n")
                count += 1
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if inst.getName().startswith("st_sync") and inside(("", bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())):
            out.write(f"cell {bbox.xMin()} {bbox.yMin()} {bbox.xMax()} {bbox.yMax()}\n")
print(f"ECO-SHAPES {count} wire boxes in the window, {len(touched)} touched and {len(routed)} moved nets")
