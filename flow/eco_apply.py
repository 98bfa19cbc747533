# =============================================================================
# eco_apply.py : gate-level patch into a routed database
# =============================================================================
import importlib.util
import json
import os
import sys

import odb
import openroad

openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
db = block.getDataBase()

spec = importlib.util.spec_from_file_location("patch", os.environ["ECO_PATCH"])
patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(patch)

FILL_PREFIX = ("FILLER",)
SEARCH_ROWS = 24


def fail(message):
    print(f"ECO ERROR {message}")
    sys.exit(1)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def is_fill(inst):
    return inst.getMaster().getName().startswith(FILL_PREFIX)


# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
def net_pins(net):
    pins = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()]
    pins += [b.getName() for b in net.getBTerms()]
    return sorted(pins)


start_pins = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}

# -----------------------------------------------------------------------------
# Cells and connections
# -----------------------------------------------------------------------------
created_nets = []


def get_net(name):
    net = block.findNet(db_name(name))
    if net is None:
        net = odb.dbNet_create(block, db_name(name))
        net.setSigType("SIGNAL")
        created_nets.append(name)
    return net


new_insts = []
for name, master_name, pins in patch.CELLS:
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if block.findInst(db_name(name)) is not None:
        fail(f"instance {name} exists already")
    inst = odb.dbInst_create(block, master, db_name(name))
    for pin, net_name in pins.items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{master_name} has no pin {pin}")
        iterm.connect(get_net(net_name))
    new_insts.append(inst)

for inst_name, pin, net_name in patch.MOVES:
    iterm = find_inst(inst_name).findITerm(pin)
    iterm.disconnect()
    iterm.connect(get_net(net_name))

# ---- clock leaf, scan enable and chain position --------------------------------
# The chain lengths that the flow built, from its scan stage's record
lengths = {}
with open(os.environ["ECO_CHAIN_RECORD"]) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 5 and words[:2] == ["SCAN", "chain"] and words[3] == "length":
            lengths[int(words[2])] = int(words[4])
if not lengths:
    fail(f"no chain lengths in {os.environ['ECO_CHAIN_RECORD']}")

PASS_BACK = {"SDF": "SI", "DLL": "D", "BUF": "A", "INV": "A"}


def chain_of(flop):
    """The chain index, found by walking back along the scan inputs to a scan_in port."""
    net = flop.findITerm("SI").getNet()
    for _ in range(5000):
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_in["):
                return int(bterm.getName()[len("scan_in["):-1])
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"chain net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        pin = PASS_BACK.get(inst.getMaster().getName()[:3])
        if pin is None:
            fail(f"chain passes through {inst.getName()}, which is no scan cell")
        net = inst.findITerm(pin).getNet()
    fail(f"no scan_in port behind {flop.getName()}")


# The new flop joins its neighbour's clock leaf and scan enable net, and takes
# the neighbour's place in the chain: the neighbour's QN now feeds the new
# flop's SI, and the new flop's QN feeds what the neighbour used to feed.
for flop_name, neighbour_name in patch.FLOPS:
    flop = find_inst(flop_name)
    neighbour = find_inst(neighbour_name)
    for pin in ("CLK", "SE"):
        net = neighbour.findITerm(pin).getNet()
        if net is None:
            fail(f"{neighbour_name}/{pin} is unconnected")
        flop.findITerm(pin).connect(net)

    chain_net = neighbour.findITerm("QN").getNet()
    scan_loads = [i for i in chain_net.getITerms()
                  if i.getMTerm().getName() == "SI" or i.getInst().getMaster().getName().startswith("DLL")]
    scan_loads += list(chain_net.getBTerms())
    if len(scan_loads) != 1:
        fail(f"{neighbour_name}/QN feeds {len(scan_loads)} scan inputs, not one")
    next_load = scan_loads[0]
    if isinstance(next_load, odb.dbITerm):
        next_load.disconnect()
        next_load.connect(flop.findITerm("QN").getNet())
    else:
        fail(f"{neighbour_name} ends a chain at port {next_load.getName()}")
    flop.findITerm("SI").connect(chain_net)
    chain = chain_of(flop)
    lengths[chain] += 1
    print(f"ECO chain: {flop_name} follows {neighbour_name} on chain {chain}")

for inst in new_insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# A cell goes only where filler cells stand, so no start cell moves and the
# halos, pin channels and blockages that the flow kept free stay free.
rows = {}
for row in block.getRows():
    x0, y0 = row.getOrigin()
    site = row.getSite()
    rows[y0] = {
        "x0": x0,
        "x1": x0 + row.getSiteCount() * site.getWidth(),
        "pitch": site.getWidth(),
        "orient": row.getOrient(),
        "free": [],
    }
row_ys = sorted(rows)
row_height = row_ys[1] - row_ys[0]

fill_by_row = {}
for inst in block.getInsts():
    if not is_fill(inst) or not inst.isPlaced():
        continue
    x, y = inst.getLocation()
    fill_by_row.setdefault(y, []).append((x, x + inst.getMaster().getWidth(), inst))

for y, fills in fill_by_row.items():
    fills.sort(key=lambda item: item[0])
    spans = rows[y]["free"]
    for x0, x1, inst in fills:
        if spans and spans[-1][1] == x0:
            spans[-1][1] = x1
        else:
            spans.append([x0, x1])


def best_site(width, target_x, target_y):
    best = None
    centre = min(range(len(row_ys)), key=lambda k: abs(row_ys[k] - target_y))
    for k in range(max(0, centre - SEARCH_ROWS), min(len(row_ys), centre + SEARCH_ROWS + 1)):
        y = row_ys[k]
        row = rows[y]
        for x0, x1 in row["free"]:
            if x1 - x0 < width:
                continue
            want = target_x - width // 2
            x = min(max(want, x0), x1 - width)
            x = row["x0"] + ((x - row["x0"]) // row["pitch"]) * row["pitch"]
            if x < x0:
                x += row["pitch"]
            if x + width > x1:
                continue
            cost = abs(x + width // 2 - target_x) + abs(y + row_height // 2 - target_y)
            if best is None or cost < best[0]:
                best = (cost, x, y)
    return best


def take_site(x, y, width):
    spans = rows[y]["free"]
    for span in spans:
        if span[0] <= x and x + width <= span[1]:
            spans.remove(span)
            if span[0] < x:
                spans.append([span[0], x])
            if x + width < span[1]:
                spans.append([x + width, span[1]])
            spans.sort()
            return
    fail(f"site at {x} {y} is not free")


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell is drawn to the centre of its nets, each net counting once at
# the centre of its other pins, for a few rounds in which the new cells move
# together. Clock nets and nets of many pins are left out. The cells are then
# put on free sites in the order of the patch.
MAX_NET_PINS = 40
position = {}


def pin_point(iterm):
    inst = iterm.getInst()
    if inst.getName() in position:
        return position[inst.getName()]
    if not inst.isPlaced():
        return None
    x, y = inst.getLocation()
    return x + inst.getMaster().getWidth() // 2, y


def anchor_of(inst):
    name = inst.getName().replace("\\", "")
    if name in getattr(patch, "NEAR", {}):
        near = find_inst(patch.NEAR[name])
        return pin_point(near.getITerms()[0])
    centres = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND") or net.getSigType() == "CLOCK":
            continue
        members = net.getITerms()
        if len(members) > MAX_NET_PINS:
            continue
        points = [pin_point(other) for other in members if other.getInst() != inst]
        points = [p for p in points if p is not None]
        if points:
            centres.append((sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)))
    if not centres:
        return None
    return sum(c[0] for c in centres) // len(centres), sum(c[1] for c in centres) // len(centres)


for _ in range(8):
    for inst in new_insts:
        point = anchor_of(inst)
        if point is not None:
            position[inst.getName()] = point
for inst in new_insts:
    if inst.getName() not in position:
        fail(f"{inst.getName()} has no placed neighbour")

# ---- wires over the free sites ----------------------------------------------
# Filler cells have no pins, so the router ran wires over them. A new cell must
# not land under another net's wire or via on M1 or M2, where its pins and
# obstructions lie, since the ECO route moves only the nets that the ECO
# touched. Those wires are cut out of the free spans around the targets.
REGION_MARGIN = 20 * block.getDbUnitsPerMicron()
CELL_LAYERS = {"M1", "M2"}
xs = [point[0] for point in position.values()]
ys = [point[1] for point in position.values()]
region = (min(xs) - REGION_MARGIN, min(ys) - REGION_MARGIN, max(xs) + REGION_MARGIN, max(ys) + REGION_MARGIN)


def touches_cell_layers(shape):
    if not shape.isVia():
        return shape.getTechLayer().getName() in CELL_LAYERS
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia()
    return via.getBottomLayer().getName() in CELL_LAYERS


covers = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not touches_cell_layers(shape):
                continue
            box = shape.getBox()
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if x1 < region[0] or x0 > region[2] or y1 < region[1] or y0 > region[3]:
                continue
            for row_y in row_ys:
                if row_y < y1 and y0 < row_y + row_height:
                    covers.setdefault(row_y, []).append((x0, x1))

cut = 0
for row_y, intervals in covers.items():
    spans = rows[row_y]["free"]
    for x0, x1 in intervals:
        pieces = []
        for span in spans:
            if span[1] <= x0 or x1 <= span[0]:
                pieces.append(span)
                continue
            cut += 1
            if span[0] < x0:
                pieces.append([span[0], x0])
            if x1 < span[1]:
                pieces.append([x1, span[1]])
        spans[:] = pieces
print(f"ECO sites: {sum(len(v) for v in covers.values())} wire shapes on M1 and M2 over rows near the patch, "
      f"{cut} free spans cut")

removed = []
for inst in new_insts:
    width = inst.getMaster().getWidth()
    target_x, target_y = position[inst.getName()]
    found = best_site(width, target_x, target_y)
    if found is None:
        fail(f"no free site near {inst.getName()}")
    cost, x, y = found
    take_site(x, y, width)
    for fx0, fx1, fill in list(fill_by_row.get(y, [])):
        if fx0 < x + width and x < fx1:
            removed.append(fill.getName())
            fill_by_row[y].remove((fx0, fx1, fill))
            odb.dbInst_destroy(fill)
    inst.setOrient(rows[y]["orient"])
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    print(f"ECO place: {inst.getName()} {inst.getMaster().getName()} at "
          f"({x / 1000:.3f}, {y / 1000:.3f}), {cost / 1000:.3f} um from its target")

block.globalConnect(False, False)

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------
changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name not in start_pins or start_pins[name] != net_pins(net):
        changed.append(name)

report = {
    "cells_added": [inst.getName() for inst in new_insts],
    "fillers_removed": sorted(removed),
    "nets_created": [db_name(name) for name in created_nets],
    "nets_changed": sorted(changed),
    "pins_moved": [f"{i}/{p}" for i, p, _ in patch.MOVES],
}
with open(os.environ["ECO_REPORT"], "w") as handle:
    json.dump(report, handle, indent=1)

# The chain record in the scan stage's format, for the shift simulation
for chain in sorted(lengths):
    print(f"SCAN chain {chain:2d} length {lengths[chain]:5d}")

print(f"ECO cells: {len(new_insts)} added, {len(removed)} filler cells removed under them")
print(f"ECO nets: {len(created_nets)} created, {len(changed) - len(created_nets)} existing nets changed")
design.writeDb(os.environ["OUT_DB"])
