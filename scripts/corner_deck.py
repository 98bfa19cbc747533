# =============================================================================
# corner_deck.py : deck's corner spacing rules over a whole window
# =============================================================================
# The sign-off DRC runs the kit's deck on a sample of the die's windows. This
# script runs the deck's two corner-to-corner rules (M2.S.6 and M3.S.6, 20 nm
# Euclidean, less the pairs that touch a long parallel run, as the deck
# writes them) on all metal of one box of a GDS, cells flattened.
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--box", required=True, help="x0 y0 x1 y1 in nm, or a file of such lines, whose union is judged")
parser.add_argument("--report", required=True)
args = parser.parse_args()

LAYERS = {"M2.S.6": (20, 0), "M3.S.6": (30, 0)}

try:
    boxes = [[int(value) for value in args.box.split()]]
except ValueError:
    with open(args.box) as handle:
        boxes = [[int(value) for value in line.split()] for line in handle if line.strip()]
if not boxes or any(len(box) != 4 for box in boxes):
    sys.exit(f"CORNER-DECK ERROR no box in {args.box}")
box = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"CORNER-DECK ERROR no cell {args.top} in {args.gds}")
units = 0.001 / layout.dbu
clip = db.DBox(*(value / 1000 for value in box)).to_itype(layout.dbu)
spacing = round(20 * units)
long_edge = round(36 * units)

# =============================================================================
# Rules
# =============================================================================
found = []
for rule, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"CORNER-DECK ERROR no layer {number}/{datatype} in {args.gds}")
    reach = round(200 * units)
    metal = db.Region(top.begin_shapes_rec_touching(index, clip.enlarged(db.Vector(reach, reach))))
    metal.merge()
    long_runs = metal.space_check(spacing, False, db.Metrics.Projection).polygons().interacting(
        metal.edges().with_length(long_edge, 10 ** 12))
    markers = metal.space_check(spacing, False, db.Metrics.Euclidian).polygons().not_interacting(long_runs)
    markers = markers.interacting(db.Region(clip))
    for polygon in markers.each():
        edge = polygon.bbox().to_dtype(layout.dbu)
        found.append(f"{rule} ({edge.left:.3f}, {edge.bottom:.3f}) ({edge.right:.3f}, {edge.top:.3f})")
    print(f"CORNER-DECK {rule}: {markers.count()} markers in ({box[0] / 1000:.3f} {box[1] / 1000:.3f}) "
          f"({box[2] / 1000:.3f} {box[3] / 1000:.3f}), {metal.count()} polygons")

with open(args.report, "w") as handle:
    handle.writelines(line + "\n" for line in found)
for line in found[:50]:
    print(f"CORNER-DECK marker {line}")
if found:
    print(f"CORNER-DECK FAIL {len(found)} markers")
    sys.exit(1)
print("CORNER-DECK pass")
