# =============================================================================
# spares.py : spare cell groups on a grid over the core
# =============================================================================
import math
import os
import sys

import odb
import openroad

REACH  = float(os.environ["SPARE_REACH"])
PITCH  = float(os.environ["SPARE_PITCH"])
TIE    = os.environ["SPARE_TIE"].split()
FLOP   = os.environ["SPARE_FLOP"]
FREE_FLOP = os.environ["SPARE_FREE_FLOP"]
KINDS  = [item.split(":") for item in os.environ["SPARE_CELLS"].split()]
# The scanned domains, and the clock controllers' free-running port clocks,
# whose registers stay off the chains
DOMAIN_NETS = {"core": "clk_core", "adc": "clk_adc", "ring": "clk_ring",
               "core_clk": "core_clk", "adc_clk": "adc_clk"}
SCANNED = ("core", "adc", "ring")

openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"SPARES ERROR {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Clock roots at their register centroids
# -----------------------------------------------------------------------------
# The tree stage would move each clock root's cells as a group by the offset
# between their centroid and that of the registers they clock. Here they take
# that place before the spares, and the tree stage leaves them there
# (CTS_ROOTS_PLACED), so that the controllers' spares are placed beside their
# registers where those stay. The sinks are found through the clock gates, as
# the tree stage finds them.
ROOTS = (("u_core_ctrl.", "clk_core"), ("u_adc_ctrl.", "clk_adc"), ("u_ring_mux.", "clk_ring"))


def clock_sinks(net):
    sinks, nets, seen = [], [net], set()
    while nets:
        current = nets.pop(0)
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
            else:
                sinks.append(inst)
    return sinks


def centre_of(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (sum((b.xMin() + b.xMax()) / 2.0 for b in boxes) / len(boxes),
            sum((b.yMin() + b.yMax()) / 2.0 for b in boxes) / len(boxes))


for prefix, net_name in ROOTS:
    net = block.findNet(net_name)
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if net is None or not cells:
        fail(f"no clock root {prefix} on {net_name}")
    sinks = clock_sinks(net)
    if not sinks:
        fail(f"no registers on {net_name}")
    sink_x, sink_y = centre_of(sinks)
    root_x = sum(inst.getLocation()[0] for inst in cells) / len(cells)
    root_y = sum(inst.getLocation()[1] for inst in cells) / len(cells)
    dx, dy = round(sink_x - root_x), round(sink_y - root_y)
    for inst in cells:
        x, y = inst.getLocation()
        inst.setLocation(x + dx, y + dy)
        inst.setPlacementStatus("PLACED")
    print(f"SPARES root {prefix[:-1]:12s} {len(cells):3d} cells moved by ({dx / dbu:.1f}, {dy / dbu:.1f}) um "
          f"to ({sink_x / dbu:.1f}, {sink_y / dbu:.1f}) um, {len(sinks)} registers")


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


# -----------------------------------------------------------------------------
# Group template
# -----------------------------------------------------------------------------
# Rows of the group, bottom up. Each cell is followed by one tie cell per data
# input, as the tie repair leaves a constant's loads. The last row holds the
# flops of the domains other than core, where their registers lie near.
tie_master = master(TIE[0])
tie_pin = TIE[1]
kind_master = {kind: master(name) for kind, name in KINDS}
kind_master.update({f"ff_{domain}": master(FLOP if domain in SCANNED else FREE_FLOP) for domain in DOMAIN_NETS})
TEMPLATE = [
    ["inv_a", "inv_b", "buf", "nand2"],
    ["nor2", "aoi21", "ff_core_clk"],
    ["oai21", "xor2", "ff_adc_clk"],
    ["ao22", "ff_core"],
    ["ff_adc", "ff_ring"],
]
FLOP_DATA = ["D"]


def data_inputs(kind):
    if kind.startswith("ff_"):
        return FLOP_DATA
    return [m.getName() for m in kind_master[kind].getMTerms()
            if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]


row_list = sorted(block.getRows(), key=lambda r: (r.getOrigin()[1], r.getOrigin()[0]))
site_width = row_list[0].getSite().getWidth()
row_height = row_list[0].getSite().getHeight()

layout = []
for index, kinds in enumerate(TEMPLATE):
    x = 0
    cells = []
    for kind in kinds:
        cells.append((kind, None, x))
        x += kind_master[kind].getWidth()
        for pin in data_inputs(kind):
            cells.append((kind, pin, x))
            x += tie_master.getWidth()
    layout.append(cells)
group_width = max(max(x + (kind_master[k].getWidth() if p is None else tie_master.getWidth())
                      for k, p, x in cells) for cells in layout)
group_rows = len(TEMPLATE)

# Offset of each kind's output from the group's corner
kind_offset = {}
for index, cells in enumerate(layout):
    for kind, pin, x in cells:
        if pin is None:
            kind_offset[kind] = (x + kind_master[kind].getWidth() // 2, index * row_height + row_height // 2)
REACH_TYPES = {"inv": ["inv_a", "inv_b"]}
for kind, _ in KINDS:
    if kind not in ("inv_a", "inv_b"):
        REACH_TYPES[kind] = [kind]

# -----------------------------------------------------------------------------
# Free space
# -----------------------------------------------------------------------------
# Rows by height, each a list of segments. Taps, SRAMs and the M5 straps (over
# the rails' via stacks) are kept clear. The SRAMs' pin channels keep their
# rows under soft blockages, which hold global placement off but not
# legalization and repair, so registers end up there. The lattice keeps clear
# of the channels, which are the hold buffers' room; a group that closes a gap
# may stand in a channel's rows. The rows under the SRAMs' halos are cut, so a
# group there stays a halo's width from the SRAM's pins.
rows_at = {}
for row in row_list:
    x0, y0 = row.getOrigin()
    rows_at.setdefault(y0, []).append((x0, x0 + row.getSiteCount() * site_width, row.getOrient()))
row_ys = sorted(rows_at)

obstacles = {}
channels = {}


def add_obstacle(x0, y0, x1, y1, into=obstacles):
    for y in row_ys:
        if y < y1 and y + row_height > y0:
            into.setdefault(y, []).append((x0, x1))


for inst in block.getInsts():
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        box = inst.getBBox()
        add_obstacle(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    add_obstacle(box.xMin(), box.yMin(), box.xMax(), box.yMax(), channels if blockage.isSoft() else obstacles)
strap_clearance = site_width
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M5":
                continue
            add_obstacle(box.xMin() - strap_clearance, box.yMin(), box.xMax() + strap_clearance, box.yMax())


def row_free(y, x0, x1, in_channels):
    if y not in rows_at:
        return False
    if not any(a <= x0 and x1 <= b for a, b, _ in rows_at[y]):
        return False
    if not in_channels and any(a < x1 and x0 < b for a, b in channels.get(y, ())):
        return False
    return not any(a < x1 and x0 < b for a, b in obstacles.get(y, ()))


def group_fits(x, row_index, rows_needed, in_channels):
    if row_index < 0 or row_index + rows_needed > len(row_ys):
        return False
    for level in range(rows_needed):
        y = row_ys[row_index + level]
        if y != row_ys[row_index] + level * row_height:
            return False
        if not row_free(y, x, x + group_width, in_channels):
            return False
    return True


core = block.getCoreArea()


SEARCH = sorted(((d_col, d_row) for d_row in range(-24, 25) for d_col in range(-180, 181)),
                key=lambda d: abs(d[0]) * site_width + abs(d[1]) * row_height)


def snap(x, y, in_channels):
    """Nearest legal corner to (x, y), searched outwards in Manhattan order."""
    column = round((x - core.xMin()) / site_width)
    base_row = min(range(len(row_ys)), key=lambda i: abs(row_ys[i] - y))
    for d_col, d_row in SEARCH:
        cx = core.xMin() + (column + d_col) * site_width
        if group_fits(cx, base_row + d_row, group_rows, in_channels):
            return (cx, base_row + d_row)
    return None


# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# A diamond lattice: rows PITCH apart, points 2 PITCH apart in a row, every
# other row shifted by PITCH. Each point lies within PITCH, in x plus y, of
# every place between it and its neighbours.
pitch = int(PITCH * dbu)
corners = []
taken = set()


def place_group(x, y, in_channels=False):
    spot = snap(x, y, in_channels)
    if spot is None or spot in taken:
        return False
    taken.add(spot)
    corners.append(spot)
    cx, ri = spot
    add_obstacle(cx, row_ys[ri], cx + group_width, row_ys[ri] + group_rows * row_height)
    return True


k = 0
y = core.yMin()
while y <= core.yMax() + pitch // 2:
    x = core.xMin() + (k % 2) * pitch
    while x <= core.xMax() + pitch // 2:
        place_group(min(x, core.xMax() - group_width), min(y, core.yMax() - group_rows * row_height))
        x += 2 * pitch
    y += pitch
    k += 1
lattice = len(corners)


def positions(kinds_wanted, groups):
    points = []
    for cx, ri in groups:
        for kind in kinds_wanted:
            ox, oy = kind_offset[kind]
            points.append((cx + ox, row_ys[ri] + oy))
    return points


class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.cells = {}
        for point in points:
            self.cells.setdefault((point[0] // size, point[1] // size), []).append(point)

    def nearest(self, x, y, limit):
        best = None
        span = limit // self.size + 1
        bx, by = x // self.size, y // self.size
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for px, py in self.cells.get((i, j), ()):
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best:
                        best = distance
        return best


# Sample points every micron on every row stand for register pins. The pin
# channels count too, since legalization and repair put registers there.
target = int(REACH * dbu) - int(os.environ["SPARE_MARGIN_NM"])
samples = []
for y in row_ys:
    for x0, x1, _ in rows_at[y]:
        for x in range(x0, x1, dbu):
            samples.append((x, y + row_height // 2))



def uncovered(points):
    gaps = set()
    for kinds_wanted in REACH_TYPES.values():
        buckets = Buckets(positions(kinds_wanted, corners), 20 * dbu)
        for x, y in points:
            distance = buckets.nearest(x, y, target)
            if distance is None or distance > target:
                gaps.add((x, y))
    return sorted(gaps)


# A place that no new group covers is counted. The spare figures, run on this
# stage's database, judge the registers where legalization leaves them.
added = 0
unreached = []
gaps = uncovered(samples)
while gaps:
    x, y = gaps[0]
    if added >= 400:
        fail(f"grid not closed after {added} added groups")
    if place_group(x, y, in_channels=True):
        added += 1
    gaps = uncovered(gaps)
    if gaps and gaps[0] == (x, y):
        unreached.append(gaps.pop(0))
corners.sort(key=lambda c: (c[0], row_ys[c[1]]))


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Every group first gets a flop of every domain, so that the registers can be
# judged where legalization leaves them; the flops that no register needs are
# removed again before the dont_touch flags are set.
scan_en = block.findNet("scan_en")
if scan_en is None:
    fail("no scan_en net")
clock_nets = {domain: block.findNet(name) for domain, name in DOMAIN_NETS.items()}
for domain, net in clock_nets.items():
    if net is None:
        fail(f"no clock net {DOMAIN_NETS[domain]}")


def create(kind_name, cell_master, x, y, orient):
    inst = odb.dbInst_create(block, cell_master, kind_name)
    if inst is None:
        fail(f"cannot create {kind_name}")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    return inst


kept = []
flop_cells = {}
for number, (cx, ri) in enumerate(corners):
    for level, cells in enumerate(layout):
        y = row_ys[ri + level]
        orient = [o for a, b, o in rows_at[y] if a <= cx < b][0]
        for kind, pin, offset in cells:
            domain = kind[3:] if kind.startswith("ff_") else None
            name = f"spare_{number:03d}_{kind}"
            if pin is None:
                cell = create(name, kind_master[kind], cx + offset, y, orient)
                if domain:
                    cell.findITerm("CLK").connect(clock_nets[domain])
                    if domain in SCANNED:
                        cell.findITerm("SE").connect(scan_en)
                    flop_cells[(number, domain)] = [cell]
                else:
                    kept.append(cell)
            else:
                tie = create(f"{name}_tie_{pin}", tie_master, cx + offset, y, orient)
                net = odb.dbNet_create(block, f"{name}_{pin}")
                tie.findITerm(tie_pin).connect(net)
                block.findInst(name).findITerm(pin).connect(net)
                if domain:
                    flop_cells[(number, domain)] += [tie, net]
                else:
                    kept += [tie, net]

# A dont_touch cell takes no new connection, so the supplies come first. The
# spares are fixed, so legalization moves the block's cells around them.
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")


# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_domain(net):
    for _ in range(16):
        if net is None:
            return None
        for domain, name in DOMAIN_NETS.items():
            if net.getName() == name:
                return domain
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
    return None


def d_pin(inst):
    box = inst.findITerm("D").getBBox()
    return (box.xCenter(), box.yCenter())


registers = {domain: [] for domain in DOMAIN_NETS}
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith(("DFF", "SDF")):
        continue
    clock = inst.findITerm("CLK")
    domain = trace_domain(clock.getNet()) if clock else None
    if domain and inst.findITerm("D") is not None:
        registers[domain].append(d_pin(inst))

# A group keeps the flop of every domain with a register within reach of it.
# A register that no kept flop reaches gives the nearest group's flop back.
flops = {domain: set() for domain in DOMAIN_NETS}
beyond = {domain: 0 for domain in DOMAIN_NETS}
for domain in DOMAIN_NETS:
    if not registers[domain]:
        continue
    slots = {number: d_pin(flop_cells[(number, domain)][0]) for number in range(len(corners))}
    index = Buckets(registers[domain], 20 * dbu)
    for number, (x, y) in slots.items():
        distance = index.nearest(x, y, target)
        if distance is not None and distance <= target:
            flops[domain].add(number)
    chosen = Buckets([slots[number] for number in flops[domain]], 20 * dbu)
    for x, y in registers[domain]:
        distance = chosen.nearest(x, y, target)
        if distance is None or distance > target:
            beyond[domain] += 1
            flops[domain].add(min(slots, key=lambda n: abs(slots[n][0] - x) + abs(slots[n][1] - y)))

counts = {}
area = 0
for (number, domain), items in flop_cells.items():
    if number in flops[domain]:
        kept += items[1:]
        continue
    for item in items:
        if isinstance(item, odb.dbNet):
            odb.dbNet_destroy(item)
        else:
            odb.dbInst_destroy(item)
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
        area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
for item in kept:
    item.setDoNotTouch(True)

print(f"SPARES {len(unreached)} sampled places on the rows beyond {target / dbu:.1f} um of some type")
print(f"SPARES {len(corners)} groups ({lattice} on the lattice, {added} added at gaps), "
      f"group {group_width / dbu:.3f} um x {group_rows} rows")
for domain in DOMAIN_NETS:
    print(f"SPARES ff_{domain} in {len(flops[domain])} groups, {len(registers[domain])} registers, "
          f"{beyond[domain]} beyond {target / dbu:.1f} um of every group")
for name in sorted(counts):
    print(f"SPARES {name:28s} {counts[name]:6d}")
print(f"SPARES area {area / dbu / dbu:.1f} um2")

design.writeDb(os.environ["OUT_DB"])
