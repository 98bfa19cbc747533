# =============================================================================
# eco_check.py : router's checker on the ECO window of the block
# =============================================================================
import os
import re
import sys

import odb
import openroad

IN_DB   = os.environ["IN_DB"]
BOX     = os.environ.get("ECO_CHECK_BOX") or os.environ["ECO_NETS"] + ".window"
REPORT  = os.environ["ECO_CHECK_REPORT"]
NETS    = os.environ.get("ECO_CHECK_NETS", "")
REACH   = float(os.environ.get("ECO_WINDOW_REACH", "2.0"))


def fail(message):
    print(f"ECO-CHECK ERROR {message}", flush=True)
    sys.exit(1)


def meets(box, other):
    return not (box.xMax() < other.xMin() or box.xMin() > other.xMax()
                or box.yMax() < other.yMin() or box.yMin() > other.yMax())


openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(IN_DB)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
# The box holds every window of the stage, one a line, and the check
# covers their union.
with open(BOX) as handle:
    boxes = [[int(value) for value in line.split()] for line in handle if line.strip()]
if not boxes or any(len(box) != 4 for box in boxes):
    fail(f"no window in {BOX}")
x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)

# The whole block's check needs more memory than an ECO session may take
# (over 14 GB at 4 threads), so the checker sees the window and every shape
# within reach of it. Nets and instances out of reach cannot meet a shape
# in the window and are left out of this copy.
reach = int(REACH * dbu)
outer = odb.Rect(x0 - reach, y0 - reach, x1 + reach, y1 + reach)
for inst in list(block.getInsts()):
    if not meets(inst.getBBox(), outer):
        odb.dbInst_destroy(inst)
# The checker reads every guide of the block (over a million) and uses none.
for net in block.getNets():
    net.clearGuides()
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    near = any(meets(iterm.getBBox(), outer) for iterm in net.getITerms())
    if not near:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE and not near:
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                near = outer.xMin() <= x <= outer.xMax() and outer.yMin() <= y <= outer.yMax()
            opcode = decoder.next()
    if not near:
        odb.dbWire_destroy(wire)

design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CTS_LAYERS']}")
if os.path.exists(REPORT):
    os.remove(REPORT)
design.evalTclString(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {REPORT}")
if not os.path.exists(REPORT):
    fail(f"checker wrote no report {REPORT}")

# =============================================================================
# Markers
# =============================================================================
markers = []
with open(REPORT) as handle:
    for line in handle:
        if re.match(r"^violation type: ", line):
            markers.append([line.split(":", 1)[1].strip()])
        elif re.match(r"^\s+srcs:", line):
            markers[-1].append(line.split(":", 1)[1].strip())
        elif re.match(r"^\s+bbox = ", line):
            markers[-1].append(line.strip())
        elif line.strip():
            fail(f"report line not understood: {line.strip()}")
# The checker's false markers along its tile edges are set apart as the
# routing check does (flow/drc_guard.tcl): within 0.04 um of the lines 3.5
# gcells off the gcell grid, every 7 gcells.
grid = block.getGCellGrid()
grid_x = grid.getGridX()
grid_y = grid.getGridY()
tile_x = (grid_x[0] / dbu + 3.5 * (grid_x[1] - grid_x[0]) / dbu, 7 * (grid_x[1] - grid_x[0]) / dbu)
tile_y = (grid_y[0] / dbu + 3.5 * (grid_y[1] - grid_y[0]) / dbu, 7 * (grid_y[1] - grid_y[0]) / dbu)


def near_tile_edge(low, high, tile):
    origin, pitch = tile
    index = round(((low + high) / 2 - origin) / pitch)
    return any(low - 0.04 <= origin + k * pitch <= high + 0.04 for k in (index - 1, index, index + 1))


real = []
for marker in markers:
    box = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", marker[-1])
    if box is None:
        fail(f"marker without a box: {marker}")
    left, bottom, right, top = (float(value) for value in box.groups())
    if not (near_tile_edge(left, right, tile_x) or near_tile_edge(bottom, top, tile_y)):
        real.append(marker)
print(f"ECO-CHECK window ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f}): "
      f"{len(markers)} markers, {len(markers) - len(real)} at the checker's tile edges")
for marker in real[:50]:
    print("ECO-CHECK  " + "  ".join(marker))

# Signal nets at the real markers, for a repair pass
repair = set()
for marker in real:
    for source in marker[1].split() if len(marker) > 2 else ():
        if source.startswith("net:"):
            net = block.findNet(source[4:])
            if net is not None and not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK"):
                repair.add(net.getName())
if NETS:
    with open(NETS, "w") as handle:
        for name in sorted(repair):
            handle.write(name + "\n")
if real:
    print(f"ECO-CHECK {len(repair)} signal nets at the markers")
    # Exit status 3 means markers; any other failure is an error of the check.
    print("ECO-CHECK markers in the ECO window", flush=True)
    sys.exit(3)
