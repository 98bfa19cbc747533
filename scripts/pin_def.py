# =============================================================================
# pin_def.py : outline, rows, macros and pins of a released block
# =============================================================================
# Run as: openroad -python -exit scripts/pin_def.py IN.odb OUT.def --release 1.1
import argparse
import hashlib
import os
import sys

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--release", required=True, help="release whose sums in eco/ must name the database")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()


def fail(message):
    print(f"PIN-DEF ERROR {message}")
    sys.exit(1)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Released database
# -----------------------------------------------------------------------------
# The header names the release, so the database must be the one whose sum the
# release recorded.
sums_path = os.path.join(ROOT, "eco", f"release_{args.release}.sha256")
if not os.path.isfile(args.database):
    fail(f"no database {args.database}")
if not os.path.isfile(sums_path):
    fail(f"no sums file {os.path.relpath(sums_path, ROOT)}")
recorded = {}
with open(sums_path) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or len(fields[0]) != 64:
            fail(f"{os.path.relpath(sums_path, ROOT)} line {number} unread: {line.strip()}")
        recorded[fields[1]] = fields[0]
released = [path for path in recorded if path.endswith("/6_final.odb")]
if len(released) != 1:
    fail(f"{os.path.relpath(sums_path, ROOT)} names {len(released)} final databases, not one")
released = released[0]

digest = file_sha256(args.database)
if digest != recorded[released]:
    fail(f"{args.database} has sha256 {digest}, release {args.release}'s {released} has {recorded[released]}")

openroad.set_thread_count(args.threads)
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.database)
block = design.getBlock()

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# DEF has no FIRM pin status, so the grid's FIRM supply pins are written FIXED,
# as OpenROAD's own DEF writer does.
STATUS = {"PLACED": "PLACED", "FIRM": "FIXED", "LOCKED": "FIXED", "FIXED": "FIXED", "COVER": "COVER"}

pins = []
for bterm in block.getBTerms():
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        fail(f"port {name} has no net")
    head = f"    - {name} + NET {net.getName()}"
    if net.isSpecial():
        head += " + SPECIAL"
    lines = [f"{head} + DIRECTION {bterm.getIoType()} + USE {bterm.getSigType()}"]
    bpins = list(bterm.getBPins())
    if not bpins:
        fail(f"port {name} has no pin")
    for bpin in bpins:
        status = bpin.getPlacementStatus()
        if status not in STATUS:
            fail(f"port {name} pin status {status}")
        boxes = list(bpin.getBoxes())
        if not boxes:
            fail(f"port {name} has a pin with no shape")
        # The location is the first shape's centre and every shape is written
        # from it.
        x = (boxes[0].xMin() + boxes[0].xMax()) // 2
        y = (boxes[0].yMin() + boxes[0].yMax()) // 2
        lines.append("      + PORT")
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None:
                fail(f"port {name} has a via shape")
            lines.append(f"        + LAYER {layer.getName()} ( {box.xMin() - x} {box.yMin() - y} )"
                         f" ( {box.xMax() - x} {box.yMax() - y} )")
        lines.append(f"        + {STATUS[status]} ( {x} {y} ) N")
    lines[-1] += " ;"
    pins.append("\n".join(lines))

# -----------------------------------------------------------------------------
# Rows and macros
# -----------------------------------------------------------------------------
# The sign-off command's frozen check takes the core outline from the start's
# rows and refuses a start whose netlist holds no cell, so a DEF of pins alone
# cannot stand as a [frozen] start. The rows and the fixed macros are the
# least that it needs.
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}

rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    count, spacing = row.getSiteCount(), row.getSpacing()
    step = f"DO {count} BY 1 STEP {spacing} 0" if row.getDirection() == "HORIZONTAL" else f"DO 1 BY {count} STEP 0 {spacing}"
    rows.append(f"ROW {row.getName()} {row.getSite().getName()} {x} {y} {ORIENT[row.getOrient()]} {step} ;")
if not rows:
    fail("the database has no rows")

macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    status = inst.getPlacementStatus()
    if status not in STATUS:
        fail(f"macro {inst.getName()} is {status}")
    x, y = inst.getLocation()
    macros.append(f"    - {inst.getName()} {inst.getMaster().getName()} + {STATUS[status]} ( {x} {y} ) {ORIENT[inst.getOrient()]} ;")
if not macros:
    fail("the database has no macro")

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
die = block.getDieArea()
with open(args.out, "w") as stream:
    stream.write(f"# Generated by scripts/pin_def.py from release {args.release}'s final database {released}; do not edit\n")
    stream.write(f"# sha256 of that database {digest}\n")
    stream.write("VERSION 5.8 ;\n")
    stream.write('DIVIDERCHAR "/" ;\n')
    stream.write('BUSBITCHARS "[]" ;\n')
    stream.write(f"DESIGN {block.getName()} ;\n")
    stream.write(f"UNITS DISTANCE MICRONS {block.getDbUnitsPerMicron()} ;\n")
    stream.write(f"DIEAREA ( {die.xMin()} {die.yMin()} ) ( {die.xMax()} {die.yMax()} ) ;\n")
    stream.write("\n".join(rows) + "\n")
    stream.write(f"COMPONENTS {len(macros)} ;\n")
    stream.write("\n".join(macros) + "\n")
    stream.write("END COMPONENTS\n")
    stream.write(f"PINS {len(pins)} ;\n")
    stream.write("\n".join(pins) + "\n")
    stream.write("END PINS\n")
    stream.write("END DESIGN\n")
print(f"PIN-DEF {len(pins)} pins, {len(rows)} rows and {len(macros)} macros of {block.getName()} from {args.database} (sha256 {digest}) to {args.out}")
