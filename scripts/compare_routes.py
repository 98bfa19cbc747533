# =============================================================================
# compare_routes.py : nets whose wires differ between two databases
# =============================================================================
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--touched", help="file of touched net names, one a line")
args = parser.parse_args()


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def pin_names(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return names | {bterm.getName() for bterm in net.getBTerms()}


def wire_shapes(net):
    """Raw wire shapes: (layer, box) for wires and patches, (via, point) for vias."""
    rects, vias = [], []
    wire = net.getWire()
    if wire is None:
        return rects, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                vias.append((via, shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                rects.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects, vias


def union(boxes):
    """Canonical form of a union of boxes: horizontal slabs with their x spans,
    where equal neighbouring slabs are merged."""
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        spans = tuple(tuple(span) for span in merged)
        if not spans:
            continue
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1] = (slabs[-1][0], high, spans)
        else:
            slabs.append((low, high, spans))
    return tuple(slabs)


def geometry(net):
    rects, vias = wire_shapes(net)
    layers = {}
    for layer, *box in rects:
        layers.setdefault(layer, []).append(box)
    return ({layer: union(boxes) for layer, boxes in layers.items()},
            sorted((via.getName(), x, y) for via, x, y in vias))


def same_wires(net, other):
    raw = wire_shapes(net)
    raw_other = wire_shapes(other)
    key = (sorted(raw[0]), sorted((via.getName(), x, y) for via, x, y in raw[1]))
    key_other = (sorted(raw_other[0]), sorted((via.getName(), x, y) for via, x, y in raw_other[1]))
    return key == key_other or geometry(net) == geometry(other)


def touches(box, other):
    return not (box[2] < other[0] or other[2] < box[0] or box[3] < other[1] or other[3] < box[1])


def is_open(net):
    """True when the wire and the pins of a net do not form one piece."""
    rects, vias = wire_shapes(net)
    nodes = []
    for layer, *box in rects:
        nodes.append(("wire", [(layer, box)]))
    for via, x, y in vias:
        boxes = []
        for via_box in via.getBoxes():
            layer = via_box.getTechLayer()
            if layer.getType() == "ROUTING":
                boxes.append((layer.getName(), [via_box.xMin() + x, via_box.yMin() + y,
                                                via_box.xMax() + x, via_box.yMax() + y]))
        nodes.append(("via", boxes))
    for iterm in net.getITerms():
        boxes = []
        for layer, rect in iterm.getGeometries():
            if layer is not None:
                boxes.append((layer.getName(), [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]))
        nodes.append(("pin", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                boxes.append((pin_box.getTechLayer().getName(),
                              [pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()]))
        nodes.append(("pin", boxes))

    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if find(first) == find(second):
                continue
            if any(layer == other_layer and touches(box, other_box)
                   for layer, box in nodes[first][1] for other_layer, other_box in nodes[second][1]):
                parent[find(first)] = find(second)
    return len({find(index) for index in range(len(nodes))}) > 1


before = read(args.before)
after = read(args.after)

if args.touched:
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
else:
    touched = set()
    for net in after.getNets():
        if net.isSpecial():
            continue
        old = before.findNet(net.getName())
        if old is None or pin_names(old) != pin_names(net):
            touched.add(net.getName())

# =============================================================================
# Compare
# =============================================================================
failures = []
changed_touched = []
moved = []
for net in after.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    pins = net.getITermCount() + net.getBTermCount()
    if pins >= 2 and net.getWire() is None:
        failures.append(f"net {name} is unrouted")
        continue
    old = before.findNet(name)
    if old is not None and not old.isSpecial() and same_wires(net, old):
        continue
    if name in touched:
        changed_touched.append(name)
    else:
        moved.append(name)
    if pins >= 2 and is_open(net):
        failures.append(f"net {name} is open")

unchanged_touched = sorted(touched - set(changed_touched))
print(f"COMPARE touched nets: {len(touched)}, with new wires: {len(changed_touched)}, unchanged: {len(unchanged_touched)}")
for name in unchanged_touched:
    print(f"COMPARE touched net kept its wires: {name}")
print(f"COMPARE untouched nets whose wires changed: {len(moved)}")
for name in sorted(moved):
    print(f"COMPARE moved {name}")
for failure in failures:
    print(f"COMPARE FAIL {failure}")
if failures:
    sys.exit(1)
print("COMPARE every net with two or more pins is routed, and every changed net is connected")
