# =============================================================================
# eco_splice.py : routed window wires back into the block
# =============================================================================
import os
import sys
import time

import odb
import openroad

GUIDED_DB = os.environ["ECO_GUIDED_DB"]
ROUTED_DB = os.environ["ECO_ROUTED_DB"]
NETS_FILE = os.environ["ECO_NETS"]
OUT_DB    = os.environ["OUT_DB"]

start = time.time()


def report(message):
    print(f"ECO-SPLICE {time.time() - start:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"ECO-SPLICE ERROR {message}", flush=True)
    sys.exit(1)


def wire_shapes(net):
    """Every shape of a net's wire: (layer, box) and (via, point)."""
    shapes = set()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.add((via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                shapes.add((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def copy_wire(source, target, block):
    """Copy a wire between databases of one lineage, so that layers and vias
    keep their ids. Block vias that the router added are copied first, in
    their order, and the caller compares the shapes afterwards."""
    for via in source.getBlock().getVias():
        if block.findVia(via.getName()) is None:
            odb.dbVia.copy(block, via)
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    wire = odb.dbWire_create(target)
    wire.append(source.getWire())


openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)
design.readDb(GUIDED_DB)
block = design.getBlock()
tech = block.getDataBase().getTech()

routed = odb.dbDatabase.create()
odb.read_db(routed, ROUTED_DB)
window = routed.getChip().getBlock()
with open(NETS_FILE) as handle:
    touched = [line.strip() for line in handle if line.strip()]
report(f"read {GUIDED_DB} and {ROUTED_DB}, {len(touched)} touched nets")

# =============================================================================
# Splice
# =============================================================================
# Every touched net takes its window wires. An untouched net that the router
# moved takes them too, and is counted and named.
moved = []
for net in window.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    target = block.findNet(name)
    if target is None:
        fail(f"net {name} of the window is not in the block")
    if name in touched:
        if net.getWire() is None:
            fail(f"touched net {name} has no wire in the window")
    elif wire_shapes(net) == wire_shapes(target):
        continue
    else:
        moved.append(name)
    copy_wire(net, target, block)
    if wire_shapes(net) != wire_shapes(target):
        fail(f"net {name}: copied wire differs from the window's")

for name in touched:
    if block.findNet(name).getWire() is None:
        fail(f"touched net {name} was not routed in the window")
report(f"{len(touched)} touched nets spliced, {len(moved)} untouched nets moved by the router")
for name in moved:
    print(f"ECO-SPLICE moved {name}")

# =============================================================================
# Access points of the new cells
# =============================================================================
# A cell that the ECO added has no stored access pattern, and the router's
# repair path (detailed_route -no_pin_access) aborts on it. The router
# computes one pattern per class of cells with one master, orientation and
# track offsets, so a new cell takes the pattern index and the preferred
# access points of a placed cell of its class.
patterns = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if layer.getDirection() == "VERTICAL":
        steps = [("x", grid.getGridPatternX(i)[2]) for i in range(grid.getNumGridPatternsX())]
    else:
        steps = [("y", grid.getGridPatternY(i)[2]) for i in range(grid.getNumGridPatternsY())]
    patterns[layer.getRoutingLevel()] = steps

pin_levels = {}


def access_class(inst):
    master = inst.getMaster()
    if master.getName() not in pin_levels:
        levels = [box.getTechLayer().getRoutingLevel() for mterm in master.getMTerms()
                  for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() is not None]
        pin_levels[master.getName()] = (min(levels), max(levels)) if levels else (0, -1)
    low, high = pin_levels[master.getName()]
    x, y = inst.getLocation()
    offsets = tuple((x if axis == "x" else y) % step
                    for level in range(low, high + 2) for axis, step in patterns.get(level, []))
    return master.getName(), inst.getOrient(), offsets


bare = [inst for inst in block.getInsts()
        if inst.getPinAccessIdx() < 0 and inst.getMaster().getType() == "CORE"
        and any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]
wanted = {access_class(inst) for inst in bare}
members = {}
for inst in block.getInsts():
    if inst.getPinAccessIdx() >= 0 and inst.getMaster().getType() == "CORE":
        key = access_class(inst)
        if key in wanted:
            members.setdefault(key, inst)
for inst in bare:
    member = members.get(access_class(inst))
    if member is None:
        fail(f"instance {inst.getName()} has no placed cell of its access class")
    inst.setPinAccessIdx(member.getPinAccessIdx())
    for iterm, model in zip(inst.getITerms(), member.getITerms()):
        iterm.clearPrefAccessPoints()
        for point in model.getPrefAccessPoints():
            iterm.setAccessPoint(point.getMPin(), point)
    print(f"ECO-SPLICE access of {inst.getName()} from {member.getName()}, pattern {member.getPinAccessIdx()}")
report(f"{len(bare)} new cells given stored access points")

# =============================================================================
# Fill and write
# =============================================================================
design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement")
odb.write_db(block.getDataBase(), OUT_DB)
report(f"written {OUT_DB}")
