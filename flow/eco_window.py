# =============================================================================
# eco_window.py : ECO nets, their guides and the routing window
# =============================================================================
import os
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_corners  # noqa: E402

IN_DB      = os.environ["IN_DB"]
REF_DB     = os.environ.get("REF_DB", "")
REPAIR     = os.environ.get("ECO_REPAIR_NETS", "")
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

# =============================================================================
# Changed instances and nets
# =============================================================================
# A net is touched when its pins differ from the reference or when one of its
# instances is new, moved, turned or of another master. Fillers are left out.
# A repair pass takes its nets from the file ECO_REPAIR_NETS instead.
changed = []
touched = {}
new_pins = set()
if REPAIR:
    with open(REPAIR) as handle:
        for name in (line.strip() for line in handle):
            net = block.findNet(name) if name else None
            if name and (net is None or net.isSpecial()):
                fail(f"repair net {name} is not a signal net of {IN_DB}")
            if name:
                touched[name] = net
    report(f"read {IN_DB} and {len(touched)} repair nets from {REPAIR}")
else:
    reference = odb.dbDatabase.create()
    odb.read_db(reference, REF_DB)
    ref_block = reference.getChip().getBlock()
    report(f"read {IN_DB} and {REF_DB}")

for inst in block.getInsts() if not REPAIR else ():
    master = inst.getMaster()
    if master.getName().startswith("FILLER"):
        continue
    old = ref_block.findInst(inst.getName())
    if (old is None or old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient()
            or old.getMaster().getName() != master.getName()):
        changed.append(inst)

for net in block.getNets() if not REPAIR else ():
    if net.isSpecial():
        continue
    old = ref_block.findNet(net.getName())
    old_pins = set() if old is None else pin_names(old)
    if old is None or old.getITermCount() != net.getITermCount() or old_pins != pin_names(net):
        touched[net.getName()] = net
        new_pins |= pin_names(net) - old_pins
for inst in changed:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched[net.getName()] = net
for net in list(touched.values()):
    if net.getITermCount() + net.getBTermCount() < 2:
        print(f"ECO-WINDOW net {net.getName()} has fewer than two pins and is not routed")
        del touched[net.getName()]

if not REPAIR:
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
# Every untouched net is held by default: it becomes special, with its
# wires in reach of the window as special wires, so it is a fixed shape and
# its pins need no access points. With ECO_FREE_REACH above 0, an untouched
# net that lies wholly in the window and has a pin or wire within that
# reach of a touched guide or a changed cell stays free to move instead.
FREE_REACH = float(os.environ.get("ECO_FREE_REACH", "0"))
KEEP_REACH = float(os.environ.get("ECO_KEEP_REACH", "1.0"))
bucket = 2 * step_x


class Region:
    """Boxes on a coarse grid, for quick overlap tests."""

    def __init__(self, reach):
        self.reach = int(reach * dbu)
        self.boxes = {}

    def keys(self, low_x, low_y, high_x, high_y):
        for i in range((low_x - x0) // bucket, (high_x - x0) // bucket + 1):
            for j in range((low_y - y0) // bucket, (high_y - y0) // bucket + 1):
                yield i, j

    def add(self, box):
        grown = (box[0] - self.reach, box[1] - self.reach, box[2] + self.reach, box[3] + self.reach)
        for key in self.keys(*grown):
            self.boxes.setdefault(key, []).append(grown)

    def meets(self, box):
        low_x, low_y, high_x, high_y = box
        return any(not (high_x < other[0] or low_x > other[2] or high_y < other[1] or low_y > other[3])
                   for key in self.keys(low_x, low_y, high_x, high_y) for other in self.boxes.get(key, ()))


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape


# Nearness is taken per layer: a wire or a via end counts only against
# guides on its own layer, and a cell pin only against the changed cells
# and the pins that the ECO moved to a touched net. The other pins of a
# touched net keep their neighbours, so their access is as before.
near = {}


def add_near(layer, box):
    near.setdefault(layer, Region(FREE_REACH)).add(box)


def is_near(layer, box):
    return layer in near and near[layer].meets(box)


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def shape_boxes(wire):
    """Layers and box of every shape of a wire, a via with both its layers."""
    boxes = []
    for shape in wire_shapes(wire):
        item = shape.shape
        if item.isVia():
            via = item.getTechVia() or item.getVia()
            layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
        else:
            layers = (item.getTechLayer().getName(),)
        boxes.append((layers, corners(item.getBox())))
    return boxes


for net in touched.values():
    for guide in net.getGuides():
        add_near(guide.getLayer().getName(), corners(guide.getBox()))
    for iterm in net.getITerms():
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" in new_pins:
            add_near("pin", corners(iterm.getBBox()))
for inst in changed:
    add_near("pin", corners(inst.getBBox()))

free_nets = set()
for net in block.getNets() if FREE_REACH > 0 else ():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None or net.getBTermCount() or not all(inside(iterm.getBBox(), window) for iterm in net.getITerms()):
        continue
    if not all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in wire_points(wire)):
        continue
    boxes = shape_boxes(wire)
    if (any(is_near("pin", corners(iterm.getBBox())) for iterm in net.getITerms())
            or any(is_near(layer, box) for layers, box in boxes for layer in layers)):
        free_nets.add(net.getName())

# -----------------------------------------------------------------------------
# Corner keep-outs
# -----------------------------------------------------------------------------
# The router keeps no corner-to-corner spacing against held wires (20 nm on
# M2 and M3, 40 nm above, flow/eco_corners.py). Where an earlier pass met a
# held corner (ECO_KEEPOUT_POINTS, "layer x y" a line), each convex corner of
# held metal on that layer within ECO_KEEPOUT_RADIUS gets a square blockage
# on its diagonal, so large that the router's minimum spacing to it keeps a
# routed corner out of the rule's square (8 nm on M2 and M3). It also bars the
# adjacent track beside the held line end, so keep-outs at every held corner
# near the guides (58,120 of 2 nm on the st_sync ECO) left 17 markers at pin
# access.
POINTS_FILE = os.environ.get("ECO_KEEPOUT_POINTS", "")
RADIUS = int(float(os.environ.get("ECO_KEEPOUT_RADIUS", "0.3")) * dbu)


def keepout_size(layer):
    return eco_corners.SPACINGS[layer.getName()] - int(layer.getSpacing() / 2 ** 0.5)


points = {}
if POINTS_FILE and os.path.exists(POINTS_FILE):
    with open(POINTS_FILE) as handle:
        for line in handle:
            layer, x, y = line.split()
            points.setdefault(layer, Region(RADIUS / dbu)).add((int(x), int(y), int(x), int(y)))
def wanted(layer, box):
    return layer in points and points[layer].meets(box)


held_metal = eco_corners.Shapes()
for net in block.getNets() if points else ():
    if net.isSpecial() or net.getName() in touched or net.getName() in free_nets:
        continue
    for box in eco_corners.wire_boxes(net.getWire()):
        if wanted(box[0], box[1:]):
            held_metal.add(f"net:{net.getName()}", box)
for inst in block.getInsts() if points else ():
    if not meets(inst.getBBox(), outer):
        continue
    for owner, box in eco_corners.cell_boxes(inst):
        if owner[4:] in touched or owner[4:] in free_nets:
            continue
        if wanted(box[0], box[1:]):
            held_metal.add(owner, box)
keepouts = 0
keepout_lines = []
layers_of_tech = block.getDataBase().getTech()
for owner in held_metal.owners:
    for layer, x, y, toward_x, toward_y in held_metal.corners(owner):
        if not wanted(layer, (x, y, x, y)):
            continue
        tech_layer = layers_of_tech.findLayer(layer)
        size = keepout_size(tech_layer)
        odb.dbObstruction_create(block, tech_layer, min(x, x + toward_x * size), min(y, y + toward_y * size),
                                 max(x, x + toward_x * size), max(y, y + toward_y * size))
        print(f"ECO-WINDOW keep-out {layer} ({x / dbu:.3f}, {y / dbu:.3f}) of {owner}")
        keepout_lines.append(f"{layer} {x} {y} {owner}\n")
        keepouts += 1
with open(NETS_FILE + ".keepouts", "w") as handle:
    handle.writelines(keepout_lines)
report(f"{keepouts} corner keep-outs")

held_nets = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getName() in free_nets:
        continue
    wire = net.getWire()
    net.clearGuides()
    net.setSpecial()
    if wire is None:
        continue
    reached = any(meets(iterm.getBBox(), outer) for iterm in net.getITerms())
    if not reached:
        reached = any(outer.xMin() <= x <= outer.xMax() and outer.yMin() <= y <= outer.yMax()
                      for x, y in wire_points(wire))
    if reached:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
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
report(f"{len(free_nets)} untouched nets free to move, {held_nets} held as {shapes} special shapes")

catalogs = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    catalogs[name] = max(catalogs.get(name, 0), inst.getPinAccessIdx() + 1)

# Only cells with a routed pin stay. The router computes access patterns
# per class of like cells, so a held cell of the same class as a routed one
# would cost it a pattern too. Every other cell becomes blockages: its M2
# pins and obstructions (scan flops, clock gates) in the window, and its M1
# and V1 shapes within ECO_KEEP_REACH of a routed cell, where access vias land.
live = set(inst.getName() for inst in changed)
for name in list(touched) + list(free_nets):
    for iterm in block.findNet(name).getITerms():
        live.add(iterm.getInst().getName())
keep = Region(KEEP_REACH)
for name in live:
    keep.add(corners(block.findInst(name).getBBox()))


def place(inst, box):
    master = inst.getMaster()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        xs = (master.getWidth() - xs[1], master.getWidth() - xs[0])
    if orient in ("MX", "R180"):
        ys = (master.getHeight() - ys[1], master.getHeight() - ys[0])
    elif orient not in ("R0", "MY"):
        fail(f"instance {inst.getName()} has orientation {orient}")
    return left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1]


removed = 0
blockages = 0
for inst in list(block.getInsts()):
    if inst.getName() in live:
        continue
    if meets(inst.getBBox(), outer):
        master = inst.getMaster()
        close = keep.meets(corners(inst.getBBox()))
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getType() not in ("ROUTING", "CUT"):
                continue
            if not close and (layer.getType() == "CUT" or layer.getRoutingLevel() < 2):
                continue
            odb.dbObstruction_create(block, layer, *place(inst, box))
            blockages += 1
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

# The rails' via arrays run the whole row (13,021 cuts each), and every
# router tile loads every cut of the arrays that cross it. Each array is cut
# down to the columns in reach of the window.
cropped = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            via = sbox.getBlockVia() if sbox.isVia() else None
            if via is None or not via.hasParams():
                continue
            params = via.getViaParams()
            count = params.getNumCutCols()
            pitch = params.getXCutSize() + params.getXCutSpacing()
            x, y = sbox.getViaXY()
            first_x = x - (count - 1) * pitch // 2
            low = max(0, (outer.xMin() - first_x) // pitch)
            high = min(count - 1, (outer.xMax() - first_x) // pitch + 1)
            if low == 0 and high == count - 1:
                continue
            if low > high:
                odb.dbSBox_destroy(sbox)
                continue
            name = f"{via.getName()}_{high - low + 1}"
            part = block.findVia(name)
            if part is None:
                part = odb.dbVia_create(block, name)
                if via.getViaGenerateRule() is not None:
                    part.setViaGenerateRule(via.getViaGenerateRule())
                params.setNumCutCols(high - low + 1)
                part.setViaParams(params)
            center = first_x + (low + high) * pitch // 2
            odb.dbSBox_create(swire, part, center, y, sbox.getWireShapeType())
            odb.dbSBox_destroy(sbox)
            cropped += 1
report(f"{cropped} rail via arrays cut down to the window")

block.setDieArea(window)
grid.resetGrid()
grid.addGridPatternX(x0, (x1 - x0) // step_x, step_x)
grid.addGridPatternY(y0, (y1 - y0) // step_y, step_y)
odb.write_db(block.getDataBase(), WINDOW_DB)
report(f"{removed} instances without a routed pin removed, {blockages} blockages in their place, "
       f"written {WINDOW_DB}")
