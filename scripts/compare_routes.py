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
parser.add_argument("--max-rerouted", type=int, help="fail when more nets than this count as re-routed")
args = parser.parse_args()

# Raw wire encoding
OPCODE_MASK = 0x1F
RECT_CODE   = 14

# Decoder steps
DECODER     = odb.dbWireDecoder
PATH_STARTS = (DECODER.PATH, DECODER.SHORT, DECODER.VWIRE, DECODER.JUNCTION)
POINTS      = (DECODER.POINT, DECODER.POINT_EXT)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def pin_names(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return names | {bterm.getName() for bterm in net.getBTerms()}


def wire_shapes(net):
    """Wire segments as (layer, box) and vias as (via, x, y). The path
    iterator leaves out patches (RECT) and rules (TAPER)."""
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


# =============================================================================
# Routing as the frozen check sees it
# =============================================================================
# The sign-off's frozen check reads both layouts as DEF. For each net it
# compares the set of vias, the set of patches (RECT) and the wire centre lines
# merged by layer and taper flag, and it counts a net with wires on one side
# only. Extensions, the order and split of paths, wire types, pins and the
# taper flags of via and patch paths do not count.
#
# The path iterator leaves out patches and taper flags, so the wire is decoded
# here. The decoder cannot hand a patch's offsets to Python, so they come from
# the raw encoding.
def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_CODE:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def merge(lines):
    """Union of collinear spans: {(layer, taper, axis, offset): [(low, high)]}."""
    merged = []
    for key, spans in lines.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged.extend((*key, low, high) for low, high in joined)
    return frozenset(merged)


def routing(net):
    """Vias, patches and merged centre lines of a net's wire."""
    wire = net.getWire()
    if wire is None:
        return frozenset(), frozenset(), frozenset()
    rule = net.getNonDefaultRule()
    vias = set()
    patches = set()
    lines = {}
    offsets = None
    decoder = DECODER()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == DECODER.END_DECODE:
            break

        # Path start, tapered where a net with a rule leaves it
        if step in PATH_STARTS:
            layer = decoder.getLayer()
            taper = "TAPER" if rule is not None and decoder.peek() != DECODER.RULE else ""
            point = None
            count = 0

        # Rule of a path other than the net's own
        elif step == DECODER.RULE:
            other = decoder.getRule().getNonDefaultRule()
            if count == 0 and other is not None and (rule is None or other.getName() != rule.getName()):
                taper = f"TAPERRULE {other.getName()}"

        # Wires
        elif step in POINTS:
            count += 1
            x, y = decoder.getPoint() if step == DECODER.POINT else decoder.getPoint_ext()[:2]
            if point is not None and (x, y) != point:
                if y == point[1]:
                    key = (layer.getName(), taper, "x", y)
                    span = (min(x, point[0]), max(x, point[0]))
                else:
                    key = (layer.getName(), taper, "y", x)
                    span = (min(y, point[1]), max(y, point[1]))
                lines.setdefault(key, []).append(span)
            point = (x, y)

        # Vias, after which the path goes on on the via's other layer
        elif step in (DECODER.VIA, DECODER.TECH_VIA):
            count += 1
            via = decoder.getVia() if step == DECODER.VIA else decoder.getTechVia()
            name = via.getName()
            if step == DECODER.VIA and via.isViaRotated():
                name = f"{(via.getTechVia() or via.getBlockVia()).getName()} {via.getOrient()}"
            vias.add((name, *point))
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom

        # Patches
        elif step == DECODER.RECT:
            count += 1
            if offsets is None:
                offsets = iter(patch_offsets(wire))
            left, bottom_edge, right, top = next(offsets)
            patches.add((layer.getName(), point[0] + left, point[1] + bottom_edge,
                         point[0] + right, point[1] + top))
    return frozenset(vias), frozenset(patches), merge(lines)


def shapes(net):
    """What the frozen check compares of a net: a special net's boxes too."""
    found = routing(net)
    if not net.isSpecial():
        return found
    boxes = set()
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.add((via.getName(), *box.getViaXY()))
            else:
                boxes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return (frozenset(boxes),) + found


# =============================================================================
# Connection of a changed net
# =============================================================================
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
# Special nets count when their shapes differ, but are not checked for
# connection: their pins are the supply pins of every cell.
failures = []
changed_touched = []
moved = []
for net in after.getNets():
    name = net.getName()
    pins = net.getITermCount() + net.getBTermCount()
    if not net.isSpecial() and pins >= 2 and net.getWire() is None:
        failures.append(f"net {name} is unrouted")
        continue
    old = before.findNet(name)
    found = shapes(net)
    if old is None and not any(found):
        continue
    if old is not None and shapes(old) == found:
        continue
    if name in touched:
        changed_touched.append(name)
    else:
        moved.append(name)
    if not net.isSpecial() and pins >= 2 and is_open(net):
        failures.append(f"net {name} is open")

# Nets of the reference that are gone, with their wires
removed = sorted(net.getName() for net in before.getNets()
                 if after.findNet(net.getName()) is None and any(shapes(net)))

rerouted = len(changed_touched) + len(moved) + len(removed)
if args.max_rerouted is not None and rerouted > args.max_rerouted:
    failures.append(f"nets re-routed: {rerouted}, more than {args.max_rerouted}")

unchanged_touched = sorted(touched - set(changed_touched) - set(removed))
print(f"COMPARE touched nets: {len(touched)}, with new wires: {len(changed_touched)}, unchanged: {len(unchanged_touched)}")
for name in unchanged_touched:
    print(f"COMPARE touched net kept its wires: {name}")
print(f"COMPARE untouched nets whose wires changed: {len(moved)}")
for name in sorted(moved):
    print(f"COMPARE moved {name}")
print(f"COMPARE nets removed with their wires: {len(removed)}")
for name in removed:
    print(f"COMPARE removed {name}")
print(f"COMPARE nets re-routed, as the frozen check counts them: {rerouted}")
for failure in failures:
    print(f"COMPARE FAIL {failure}")
if failures:
    sys.exit(1)
print("COMPARE every net with two or more pins is routed, and every changed net is connected")
