# =============================================================================
# eco_corners.py : corner-to-corner spacing of ECO wires
# =============================================================================
# The technology LEF asks for corner-to-corner spacing (LEF58_CORNERSPACING)
# of 20 nm on M2 and M3 and 40 nm on M4 to M7, in x and in y, and the router's
# checker reports it between routed wires. The deck's M2.S.6 and M3.S.6 want
# 20 nm Euclidean, which the LEF's rule covers. Against wires that it holds
# fixed the router neither keeps nor reports it, so the ECO stages judge it
# themselves. M1 is left out: the kit's own cells and their pin access break
# M1.S.6, and sign-off does not judge it.
import odb

SPACINGS = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}
LAYERS   = tuple(SPACINGS)
SPACING  = max(SPACINGS.values())
BUCKET   = 500


def wire_boxes(wire, layers=LAYERS):
    """(layer, x0, y0, x1, y1) of every shape of a wire, via enclosures and
    patches too."""
    boxes = []
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif item.getTechLayer().getName() in layers:
                box = item.getBox()
                boxes.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes + patch_boxes(wire, layers)


def patch_boxes(wire, layers=LAYERS):
    """Patches (RECT) of a wire, which the path iterator leaves out. The
    decoder gives their layer and point, the raw encoding their offsets."""
    boxes = []
    if wire is None:
        return boxes
    offsets = iter([tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
                    if wire.getOpcode(index) & 0x1F == 14])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                    odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
        elif step == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif step == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif step == odb.dbWireDecoder.RECT:
            left, bottom_edge, right, top = next(offsets)
            if layer.getName() in layers:
                boxes.append((layer.getName(), point[0] + left, point[1] + bottom_edge, point[0] + right, point[1] + top))
    return boxes


def special_boxes(net, layers=LAYERS):
    boxes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via is None:
                    continue
                x, y = sbox.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() in layers:
                boxes.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return boxes


def placed(inst, box):
    """A master's box in the block, for the orientations that rows use."""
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
        raise ValueError(f"instance {inst.getName()} has orientation {orient}")
    return left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1]


def cell_boxes(inst, layers=LAYERS):
    """Metal of a cell on the judged layers: ((owner, layer, box), ...).
    A pin belongs to its net, an obstruction to the cell."""
    owned = []
    master = inst.getMaster()
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            owned.append((f"cell:{inst.getName()}", (layer.getName(),) + placed(inst, box)))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        owner = f"net:{net.getName()}" if net is not None else f"pin:{inst.getName()}/{iterm.getMTerm().getName()}"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    owned.append((owner, (layer.getName(),) + placed(inst, box)))
    return owned


class Shapes:
    """Boxes of one owner each, on a coarse grid, with their convex corners."""

    def __init__(self):
        self.grid = {}
        self.owners = {}

    def add(self, owner, box):
        self.owners.setdefault(owner, []).append(box)
        for key in self.keys(box, SPACING):
            self.grid.setdefault(key, []).append((owner, box))

    @staticmethod
    def keys(box, reach):
        layer, x0, y0, x1, y1 = box
        for i in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for j in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                yield layer, i, j

    def near(self, box):
        seen = set()
        for key in self.keys(box, SPACING):
            for owner, other in self.grid.get(key, ()):
                if (owner, other) not in seen:
                    seen.add((owner, other))
                    yield owner, other

    def covered(self, owner, layer, x, y):
        """Whether the owner's metal covers the unit square at (x, y)."""
        for key in self.keys((layer, x, y, x + 1, y + 1), 0):
            for other_owner, box in self.grid.get(key, ()):
                if (other_owner == owner and box[0] == layer and box[1] <= x and x + 1 <= box[3]
                        and box[2] <= y and y + 1 <= box[4]):
                    return True
        return False

    def convex(self, owner, layer, x, y, toward_x, toward_y):
        """Whether (x, y) is a convex corner of the owner's metal that faces
        (toward_x, toward_y): only the opposite quadrant is covered."""
        quadrants = [(dx, dy) for dx in (-1, 1) for dy in (-1, 1)]
        inside = {(dx, dy) for dx, dy in quadrants
                  if self.covered(owner, layer, x if dx > 0 else x - 1, y if dy > 0 else y - 1)}
        return inside == {(-toward_x, -toward_y)}

    def corner(self, owner, layer, x, y):
        """Whether (x, y) is a corner of the owner's metal, convex or concave."""
        inside = [self.covered(owner, layer, x if dx > 0 else x - 1, y if dy > 0 else y - 1)
                  for dx in (-1, 1) for dy in (-1, 1)]
        return sum(inside) in (1, 3) or inside in ([True, False, False, True], [False, True, True, False])

    def corners(self, owner):
        """Convex corners of the owner's metal: (layer, x, y, toward_x, toward_y)."""
        found = set()
        for layer, x0, y0, x1, y1 in self.owners.get(owner, ()):
            for x, toward_x in ((x0, -1), (x1, 1)):
                for y, toward_y in ((y0, -1), (y1, 1)):
                    if self.convex(owner, layer, x, y, toward_x, toward_y):
                        found.add((layer, x, y, toward_x, toward_y))
        return found


def facing(box, other):
    """The corner of box that faces other diagonally, its direction and the
    gaps in x and y; None where the two share a projection or touch."""
    layer, x0, y0, x1, y1 = box
    if other[1] >= x1:
        x, toward_x, gap_x = x1, 1, other[1] - x1
    elif other[3] <= x0:
        x, toward_x, gap_x = x0, -1, x0 - other[3]
    else:
        return None
    if other[2] >= y1:
        y, toward_y, gap_y = y1, 1, other[2] - y1
    elif other[4] <= y0:
        y, toward_y, gap_y = y0, -1, y0 - other[4]
    else:
        return None
    if gap_x == 0 and gap_y == 0:
        return None
    return x, y, toward_x, toward_y, gap_x, gap_y


def hits(shapes, owners):
    """Pairs of corners closer than their layer's spacing in x and in y
    between the metal of the given owners and any other owner's metal: a
    convex corner of one facing a corner of the other."""
    found = []
    seen = set()
    for owner in owners:
        for box in shapes.owners.get(owner, ()):
            spacing = SPACINGS[box[0]]
            for other_owner, other in shapes.near(box):
                if other_owner == owner or other[0] != box[0]:
                    continue
                corner = facing(box, other)
                if corner is None or max(corner[4], corner[5]) >= spacing:
                    continue
                x, y, toward_x, toward_y, gap_x, gap_y = corner
                other_x = other[1] if toward_x > 0 else other[3]
                other_y = other[2] if toward_y > 0 else other[4]
                key = tuple(sorted([(owner, x, y), (other_owner, other_x, other_y)]))
                if key in seen:
                    continue
                near_convex = shapes.convex(owner, box[0], x, y, toward_x, toward_y)
                far_convex = shapes.convex(other_owner, box[0], other_x, other_y, -toward_x, -toward_y)
                if not (near_convex and shapes.corner(other_owner, box[0], other_x, other_y)
                        or far_convex and shapes.corner(owner, box[0], x, y)):
                    continue
                seen.add(key)
                found.append((box[0], owner, (x, y), other_owner, (other_x, other_y), (gap_x, gap_y)))
    return found
