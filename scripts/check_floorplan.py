# =============================================================================
# check_floorplan.py : placed block against floorplan and scan targets
# =============================================================================
import argparse
import os
import sys

import odb
import openroad

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION      = 0.54
UTILIZATION_TOL  = 0.02
ASPECT           = 5.0
ASPECT_TOL       = 0.25
ZONE_MAX         = 0.70
CHANNEL_UM       = 6.0
HALO_UM          = 1.0
NORTH_SPAN       = 0.20
CHAINS           = 16
CHAIN_SPREAD     = 0.05
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
FAST_DOMAINS     = ("clk_core", "clk_adc", "clk_ring")

# SRAMs west to east in data-flow order, with the edge that carries the pins.
SRAMS = [
    ("corr_dly", "east"), ("blk_buf0", "west"), ("blk_buf1", "east"),
    ("resp_acc", "east"), ("fwd_dly0", "west"), ("fwd_dly1", "east"),
    ("coef", "west"), ("inv_dly0", "west"), ("inv_dly1", "east"),
]

WEST  = ("adc_", "ring_clk", "ring_rst_n", "ring_in_")
EAST  = ("eq_", "ring_out_")
NORTH = ("core_clk", "core_rst_n", "scan_", "test_")

parser = argparse.ArgumentParser()
parser.add_argument("--placed", help="placed database")
parser.add_argument("--start", help="database after scan replacement, for the starting utilization")
parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
if args.def_file:
    for lef in os.environ["LEF_FILES"].split():
        tech.readLef(lef)
    design.readDef(args.def_file)
else:
    design.readDb(args.placed)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

failures = []
figures = {}


def um(value):
    return value / dbu


def fail(message):
    failures.append(message)


def area_of(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


# Filler and decap cells hold no logic, and a routed block is filled to the
# brim, so they count toward no utilization.
def is_fill(inst):
    return inst.getMaster().getName().startswith(("FILLER", "DECAP"))


def utilization(target):
    core = target.getCoreArea()
    used = sum(area_of(inst) for inst in target.getInsts() if not is_fill(inst))
    return used / (um(core.dx()) * um(core.dy()))


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
core = block.getCoreArea()
aspect = core.dx() / core.dy()
figures["core_width_um"] = um(core.dx())
figures["core_height_um"] = um(core.dy())
if abs(aspect - ASPECT) > ASPECT_TOL:
    fail(f"core aspect {aspect:.2f}, target {ASPECT} +/- {ASPECT_TOL}")

start_block = block
if args.start:
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start_block = start_db.getChip().getBlock()
start = utilization(start_block)
figures["starting_utilization_pct"] = 100 * start
figures["placed_utilization_pct"] = 100 * utilization(block)
if abs(start - UTILIZATION) > UTILIZATION_TOL:
    fail(f"starting utilization {100 * start:.1f} %, target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOL:.0f} %")

# Each zone's placed utilization, counting what overlaps its x range.
zones = odb.dbStringProperty_find(block, "fde_zones")
if zones is None:
    fail("the database holds no zones from the floorplan")
else:
    for entry in zones.getValue().split():
        name, left, right = entry.split(":")
        left, right = int(left), int(right)
        used = 0.0
        for inst in block.getInsts():
            if is_fill(inst):
                continue
            box = inst.getBBox()
            overlap = min(box.xMax(), right) - max(box.xMin(), left)
            if overlap > 0:
                used += um(overlap) * um(box.yMax() - box.yMin())
        share = used / (um(right - left) * um(core.dy()))
        figures[f"zone_{name}_utilization_pct"] = 100 * share
        if share > ZONE_MAX:
            fail(f"zone {name} at {100 * share:.1f} %, above {100 * ZONE_MAX:.0f} %")

# -----------------------------------------------------------------------------
# SRAMs: south edge, order, orientation, keep-outs and channels
# -----------------------------------------------------------------------------
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        parts = inst.getName().split(".")
        macros[parts[-2] if len(parts) > 1 else parts[0]] = inst

found = [name for name, _ in SRAMS if name in macros]
if len(found) != len(SRAMS) or len(macros) != len(SRAMS):
    fail(f"SRAMs found {sorted(macros)}, expected {[name for name, _ in SRAMS]}")
by_x = sorted(found, key=lambda name: macros[name].getBBox().xMin())
if by_x != found:
    fail(f"SRAM order west to east {by_x}, expected data-flow order {found}")

soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
halo = int(HALO_UM * dbu)
channel = int(CHANNEL_UM * dbu)
boxes = {name: macros[name].getBBox() for name in found}
for name, side in SRAMS:
    if name not in macros:
        continue
    inst = macros[name]
    box = boxes[name]
    orient = inst.getOrient()
    if orient not in ("R0", "MY"):
        fail(f"{name} is turned ({orient})")
    drawn_side = "west" if orient == "R0" else "east"
    if drawn_side != side:
        fail(f"{name} has its pins {drawn_side}, expected {side}")
    if box.yMin() != core.yMin():
        fail(f"{name} is not flush on the south edge ({um(box.yMin() - core.yMin()):.2f} um above it)")

    edge = box.xMin() if side == "west" else box.xMax()
    lane = (edge - channel, edge) if side == "west" else (edge, edge + channel)
    for other, other_box in boxes.items():
        if other != name and other_box.xMin() < lane[1] and lane[0] < other_box.xMax():
            fail(f"{other} stands in the pin channel of {name}")
    covered = any(b.xMin() <= lane[0] and b.xMax() >= lane[1] and b.yMax() >= box.yMax() for b in soft)
    if not covered:
        fail(f"{name} has no {CHANNEL_UM:.0f} um channel blockage on its {side} side")

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for name, box in boxes.items():
        if (cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax()
                and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax()):
            fail(f"{inst.getName()} lies in the keep-out of {name}")

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
die = block.getDieArea()
centre = (die.xMin() + die.xMax()) / 2
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply pin {name} on {sorted(layers)}, expected {SUPPLY_PIN_LAYER}")
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"port {name} has no pin")
        continue
    box = pins[0].getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if name.startswith(WEST):
        expected, good = "west", box.xMin() <= die.xMin()
    elif name.startswith(EAST):
        expected, good = "east", box.xMax() >= die.xMax()
    elif name.startswith(NORTH):
        expected = "north centre"
        good = box.yMax() >= die.yMax() and abs(x - centre) <= NORTH_SPAN * die.dx() / 2
    else:
        fail(f"port {name} has no edge in the pin plan")
        continue
    if not good:
        fail(f"port {name} at ({um(x):.1f}, {um(y):.1f}) um, expected {expected}")
    layer = pins[0].getBoxes()[0].getTechLayer()
    if layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
        fail(f"port {name} on {layer.getName()}, above {TOP_SIGNAL_LAYER}")

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
top = block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
if block.getMaxRoutingLayer() != top:
    fail(f"signal routing stops at level {block.getMaxRoutingLayer()}, expected {TOP_SIGNAL_LAYER}")

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "DLL": ("D", "Q")}


def kind(inst):
    name = inst.getMaster().getName()
    for prefix in PASS_THROUGH:
        if name.startswith(prefix):
            return prefix
    return None


DOMAIN_OF_NET = {}


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None
    if net.getId() not in DOMAIN_OF_NET:
        DOMAIN_OF_NET[net.getId()] = trace_clock(net)
    return DOMAIN_OF_NET[net.getId()]


def trace_clock(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getName() in FAST_DOMAINS:
            return net.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return net.getName()
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if driver.findITerm(pin) is None:
            return net.getName()
        net = driver.findITerm(pin).getNet()
    return None


def next_scan_input(net, seen):
    """The scan inputs and scan outputs that a chain net reaches through buffers and lockups."""
    reached, crossings = [], 0
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                reached.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            prefix = kind(inst)
            if prefix and pin == PASS_THROUGH[prefix][0]:
                crossings += prefix == "DLL"
                stack.append(inst.findITerm(PASS_THROUGH[prefix][1]).getNet())
            elif pin == "SI":
                reached.append(("flop", inst))
    return reached, crossings


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "SDFL"))}
on_chain = set()
lengths = []
for chain in range(CHAINS):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None or bterm.getNet() is None:
        fail(f"chain {chain}: no scan_in[{chain}] net")
        continue
    net, length, domain, ended = bterm.getNet(), 0, None, False
    seen = set()
    while True:
        reached, lockups = next_scan_input(net, seen)
        if len(reached) != 1:
            fail(f"chain {chain}: {len(reached)} successors after {length} flops")
            break
        what, target = reached[0]
        if what == "port":
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {target}")
            ended = True
            break
        here = clock_domain(target)
        if domain is not None and here != domain and lockups == 0:
            fail(f"chain {chain}: {domain} to {here} at {target.getName()} without a lockup latch")
        domain = here
        if target.getName() in on_chain:
            fail(f"chain {chain}: {target.getName()} is on a chain twice")
            break
        on_chain.add(target.getName())
        length += 1
        net = target.findITerm("QN").getNet()
    if ended:
        lengths.append(length)

figures["scan_flops"] = len(scan_flops)
figures["scan_chains"] = len(lengths)
if len(lengths) != CHAINS:
    fail(f"{len(lengths)} complete chains, expected {CHAINS}")
elif max(lengths) == 0:
    fail("the chains hold no flops")
else:
    spread = (max(lengths) - min(lengths)) / max(lengths)
    figures["scan_chain_spread_pct"] = 100 * spread
    figures["scan_chain_length_max"] = max(lengths)
    if spread > CHAIN_SPREAD:
        fail(f"chain lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f} % apart")
missing = len(set(scan_flops) - on_chain)
if missing:
    fail(f"{missing} scan flops are on no chain")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
for name, value in figures.items():
    print(f"FIGURE {name} {value:.2f}" if isinstance(value, float) else f"FIGURE {name} {value}")
for message in failures[:60]:
    print(f"FPCHECK FAIL {message}")
if failures:
    print(f"FPCHECK FAIL: {len(failures)} findings")
    sys.exit(1)
print("FPCHECK PASS")
