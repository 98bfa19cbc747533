# =============================================================================
# eco_window.py : ECO nets, their guides and the routing window
# =============================================================================
import os
import sys
import time

import odb
import openroad

IN_DB      = os.environ["IN_DB"]
REF_DB     = os.environ["REF_DB"]
GUIDED_DB  = os.environ["ECO_GUIDED_DB"]
WINDOW_DB  = os.environ["ECO_WINDOW_DB"]
NETS_FILE  = os.environ["ECO_NETS"]
HALO       = float(os.environ.get("ECO_WINDOW_HALO", "3.0"))
REACH      = float(os.environ.get("ECO_WINDOW_REACH", "2.0"))

start = time.time()


def report(message):
    print(f"ECO-WINDOW {time.time() - start:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"ECO-WINDOW ERROR {message}", flush=True)
    sys.exit(1)


def meets(box, other):
    return not (box.xMax() < other.xMin() or box.xMin() > other.xMax()
                or box.yMax() < other.yMin() or box.yMin() > other.yMax())


def inside(box, other):
    return (box.xMin() >= other.xMin() and box.xMax() <= other.xMax()
            and box.yMin() >= other.yMin() and box.yMax() <= other.yMax())


def pin_names(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return names | {bterm.getName() for bterm in net.getBTerms()}


def wire_points(wire):
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            points.append(decoder.getPoint()[:2])
        opcode = decoder.next()
    return points


openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(IN_DB)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

reference = odb.dbDatabase.create()
odb.read_db(reference, REF_DB)
ref_block = reference.getChip().getBlock()
report(f"read {IN_DB} and {REF_DB}")

# =============================================================================
# Changed instances and nets
# =============================================================================
# A net is touched when its pins differ from the reference or when one of its
# instances is new, moved, turned or of another master. Fillers are left out.
changed = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("FILLER"):
        continue
    old = ref_block.findInst(inst.getName())
    if (old is None or old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient()
            or old.getMaster().getName() != master.getName()):
        changed.append(inst)

touched = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    old = ref_block.findNet(net.getName())
    if old is None or old.getITermCount() != net.getITermCount() or pin_names(old) != pin_names(net):
        touched[net.getName()] = net
for inst in changed:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched[net.getName()] = net
for net in list(touched.values()):
    if net.getITermCount() + net.getBTermCount() < 2:
        print(f"ECO-WINDOW net {net.getName()} has fewer than two pins and is not routed")
        del touched[net.getName()]

odb.dbDatabase.destroy(reference)
report(f"{len(changed)} changed instances, {len(touched)} touched nets")
if not touched:
    fail("no touched net")
for inst in changed:
    print(f"ECO-WINDOW instance {inst.getName()} {inst.getMaster().getName()}")
for name in sorted(touched):
    print(f"ECO-WINDOW net {name}")

# =============================================================================
# Guides of the touched nets
# =============================================================================
# The incremental global router takes up only nets whose pins change while
# it runs, so one pin of each touched net is held off until it has started.
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

held = []
for net in touched.values():
    iterm = next(iter(net.getITerms()), None)
    if iterm is None:
        fail(f"net {net.getName()} has no instance pin to hold off")
    iterm.disconnect()
    held.append((iterm, net))

layers = os.environ["ROUTE_ADJUSTMENT"].split()
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CTS_LAYERS']}")
for layer, adjustment in zip(layers[0::2], layers[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
design.evalTclString("global_route -start_incremental")
for iterm, net in held:
    iterm.connect(net)
design.evalTclString("global_route -end_incremental")

for net in touched.values():
    if not list(net.getGuides()):
        fail(f"net {net.getName()} got no guide")
odb.write_db(block.getDataBase(), GUIDED_DB)
with open(NETS_FILE, "w") as handle:
    for name in sorted(touched):
        handle.write(name + "\n")
report(f"guides of the touched nets, written {GUIDED_DB}")

# =============================================================================
# Window
# =============================================================================
# The window is the box of the touched nets' guides and pins with a halo,
# on the gcell grid. It becomes the die of a scratch copy, so that the
# router's tiles cover the window only.
grid = block.getGCellGrid()
grid_x = grid.getGridX()
grid_y = grid.getGridY()
step_x = grid_x[1] - grid_x[0]
step_y = grid_y[1] - grid_y[0]

xs, ys = [], []
for net in touched.values():
    for guide in net.getGuides():
        box = guide.getBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
die = block.getDieArea()
halo = int(HALO * dbu)
x0 = max(die.xMin(), grid_x[0] + (min(xs) - halo - grid_x[0]) // step_x * step_x)
y0 = max(die.yMin(), grid_y[0] + (min(ys) - halo - grid_y[0]) // step_y * step_y)
x1 = min(die.xMax(), grid_x[0] - (-(max(xs) + halo - grid_x[0]) // step_x) * step_x)
y1 = min(die.yMax(), grid_y[0] - (-(max(ys) + halo - grid_y[0]) // step_y) * step_y)
window = odb.Rect(x0, y0, x1, y1)
reach = int(REACH * dbu)
outer = odb.Rect(x0 - reach, y0 - reach, x1 + reach, y1 + reach)
with open(NETS_FILE + ".window", "w") as handle:
    handle.write(f"{x0} {y0} {x1} {y1}\n")
report(f"window ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f}), "
       f"{(x1 - x0) // step_x} x {(y1 - y0) // step_y} gcells")

# =============================================================================
# Scratch copy
# =============================================================================
# Every untouched net that lies wholly in the window stays a routed net with
# its guides, so the router can move it where it must. Every other net
# becomes special, with its wires in reach of the window as special wires,
# so it is a fixed shape and its pins need no access points.
free = 0
held_nets = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    pins_inside = net.getBTermCount() == 0 and all(inside(iterm.getBBox(), window) for iterm in net.getITerms())
    if pins_inside and wire is not None:
        points = wire_points(wire)
        if all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points):
            free += 1
            continue
    net.clearGuides()
    net.setSpecial()
    if wire is None:
        continue
    near = any(meets(iterm.getBBox(), outer) for iterm in net.getITerms())
    if not near:
        near = any(outer.xMin() <= x <= outer.xMax() and outer.yMin() <= y <= outer.yMax()
                   for x, y in wire_points(wire))
    if near:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    box = item.getBox()
                    odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                shapes += 1
        held_nets += 1
    odb.dbWire_destroy(wire)
report(f"{free} untouched nets free to move, {held_nets} held as {shapes} special shapes")

catalogs = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    catalogs[name] = max(catalogs.get(name, 0), inst.getPinAccessIdx() + 1)

removed = 0
for inst in list(block.getInsts()):
    if not meets(inst.getBBox(), outer):
        odb.dbInst_destroy(inst)
        removed += 1
# The router writes its new access points into the stored catalog and
# crashes there (dbITerm::setAccessPoint) when old and new entries meet, so
# the scratch copy starts with none and the router computes its own.
for name, count in catalogs.items():
    master = block.getDataBase().findMaster(name)
    for index in range(count):
        master.clearPinAccess(index)
for inst in block.getInsts():
    inst.setPinAccessIdx(-1)
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

block.setDieArea(window)
grid.resetGrid()
grid.addGridPatternX(x0, (x1 - x0) // step_x, step_x)
grid.addGridPatternY(y0, (y1 - y0) // step_y, step_y)
odb.write_db(block.getDataBase(), WINDOW_DB)
report(f"{removed} instances out of reach removed, written {WINDOW_DB}")
