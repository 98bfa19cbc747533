# =============================================================================
# spare_figures.py : spare cell inventory, reach and integrity
# =============================================================================
import argparse
import json
import math
import os
import re
import sys

import odb
import openroad

AREA_LIMIT_PCT = 2.0
REACH_LIMIT_UM = 20.0
LISTED         = 10

COMBINATIONAL = {
    "inv_a": "INVx2_ASAP7_75t_L",
    "inv_b": "INVx2_ASAP7_75t_L",
    "buf":   "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2":  "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2":  "XOR2x2_ASAP7_75t_L",
    "ao22":  "AO22x1_ASAP7_75t_L",
}
FLOPS = {
    "ff_core":     "SDFHx1_ASAP7_75t_R",
    "ff_adc":      "SDFHx1_ASAP7_75t_R",
    "ff_ring":     "SDFHx1_ASAP7_75t_R",
    "ff_core_clk": "DFFHQNx1_ASAP7_75t_R",
    "ff_adc_clk":  "DFFHQNx1_ASAP7_75t_R",
}
PLANNED       = {**COMBINATIONAL, **FLOPS}
EVERY_GROUP   = list(COMBINATIONAL)
TIE_MASTER    = "TIELOx1_ASAP7_75t_R"
TIE_OUTPUT    = "L"
KIND_PATTERN  = "|".join(PLANNED)
SPARE_NAME    = re.compile(rf"spare_(\d{{3}})_({KIND_PATTERN})$")
TIE_NAME      = re.compile(rf"spare_(\d{{3}})_({KIND_PATTERN})_tie_(\w+)$")

REACH_TYPES = {
    "inv":   ("inv_a", "inv_b"),
    "buf":   ("buf",),
    "nand2": ("nand2",),
    "nor2":  ("nor2",),
    "aoi21": ("aoi21",),
    "oai21": ("oai21",),
    "xor2":  ("xor2",),
    "ao22":  ("ao22",),
}
# The clock controllers' registers run on the free port clocks, off the
# chains, and are a domain each.
DOMAINS        = ("core", "adc", "ring", "core_clk", "adc_clk", "ring_clk")
SCANNED        = ("core", "adc", "ring")
DOMAIN_NETS    = {"clk_core": "core", "clk_adc": "adc", "clk_ring": "ring"}
PORT_NETS      = {"core_clk": "core_clk", "adc_clk": "adc_clk", "ring_clk": "ring_clk"}
SOURCE_NET     = {**{domain: net for net, domain in DOMAIN_NETS.items()},
                  **{domain: net for net, domain in PORT_NETS.items()}}
SCAN_CLOCK     = "scan_clk"
SCAN_ENABLE    = "scan_en"
REGISTER_TYPES = ("DFF", "SDF", "ASYNC_DFF")
PHYSICAL_TYPES = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", help="placed database")
parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
parser.add_argument("--json", help="write the figures to this file")
parser.add_argument("--before-chains", action="store_true",
                    help="the spare stage's database: the scan chains are not stitched yet")
args = parser.parse_args()
if not args.database and not args.def_file:
    parser.error("give a database or --def")

openroad.set_thread_count(1)
tech = openroad.Tech()
design = openroad.Design(tech)
if args.def_file:
    if not os.environ.get("LEF_FILES") or not os.path.isfile(args.def_file):
        print(f"SPARES FAIL cannot read {args.def_file}: give the DEF and LEF_FILES")
        sys.exit(1)
    for lef in os.environ["LEF_FILES"].split():
        tech.readLef(lef)
    design.readDef(args.def_file)
else:
    if not os.path.isfile(args.database):
        print(f"SPARES FAIL no database {args.database}")
        sys.exit(1)
    design.readDb(args.database)
block = design.getBlock()
if block is None:
    print("SPARES FAIL no block in the input")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

problems = []
figures = {}

# DEF has no dont_touch attribute, so the flag is only checked in a database.
check_dont_touch = not args.def_file
if not check_dont_touch:
    print("SPARES dont_touch not checked: a DEF does not carry it")
if args.before_chains:
    print("SPARES scan-in and scan-out pins of the spare flops not checked: the chains are stitched after this stage")


def problem(group, text):
    problems.append((group, text))


def micron_area(master):
    return (master.getWidth() / dbu) * (master.getHeight() / dbu)


def centre(iterm):
    box = iterm.getBBox()
    return (box.xCenter() / dbu, box.yCenter() / dbu)


def drivers(net):
    return [i for i in net.getITerms() if i.isOutputSignal()]


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND") or net.isSpecial()


# -----------------------------------------------------------------------------
# Clock tracing
# -----------------------------------------------------------------------------
# The walk stops at the first named clock net, so a leaf net of the tree
# resolves to clk_core, clk_adc or clk_ring through the tree's buffers.
CLOCK_SOURCES = set(DOMAIN_NETS) | set(PORT_NETS) | {SCAN_CLOCK}
traced = {}


def trace_clock(net):
    if net is None:
        return None, False
    if net.getId() in traced:
        return traced[net.getId()]
    start = net.getId()
    gated = False
    result = None
    for _ in range(64):
        name = net.getName()
        if name in CLOCK_SOURCES:
            result = (name, gated)
            break
        found = drivers(net)
        if len(found) != 1:
            result = (name, gated)
            break
        inst = found[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gated = True
            net = input_net(inst, "CLK")
        elif master.startswith(("BUF", "HB", "CKINVDC", "INV")):
            net = input_net(inst, "A")
        else:
            result = (name, gated)
            break
        if net is None:
            result = (None, gated)
            break
    traced[start] = result or (None, gated)
    return traced[start]


def reaches_scan_enable(net):
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == SCAN_ENABLE:
            return True
        found = drivers(net)
        if len(found) != 1 or not found[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = input_net(found[0].getInst(), "A")
    return False


# -----------------------------------------------------------------------------
# Sorting the instances
# -----------------------------------------------------------------------------
# The block's cell area is counted as sign-off counts it: standard cells with
# the ties, without taps, fill, decap or macros. On release 1.1's final
# database this gives 20634.7 um2, sign-off's cell_area_um2; adding the taps
# (144.3 um2) or the macros (4549.7 um2) does not match.
cell_area = 0.0
spares = {}
ties = {}
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    if not master.isBlock() and not master_name.startswith(PHYSICAL_TYPES):
        cell_area += micron_area(master)
    if name.startswith("spare_"):
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), inst)
            continue
        match = TIE_NAME.match(name)
        if match:
            ties[name] = (int(match.group(1)), match.group(2), match.group(3), inst)
            continue
        problem("naming", f"{name} ({master_name}) fits neither spare_GGG_KIND nor spare_GGG_KIND_tie_PIN")
        continue
    if name.startswith("scan_lockup_"):
        continue
    if master_name.startswith(REGISTER_TYPES):
        registers.append(inst)

# -----------------------------------------------------------------------------
# Inventory
# -----------------------------------------------------------------------------
def tally(insts):
    rows = {}
    for inst in insts:
        master = inst.getMaster()
        count, area = rows.get(master.getName(), (0, 0.0))
        rows[master.getName()] = (count + 1, area + micron_area(master))
    return rows


spare_rows = tally(inst for _, _, inst in spares.values())
tie_rows = tally(entry[3] for entry in ties.values())
spare_area = sum(area for _, area in spare_rows.values())
tie_area = sum(area for _, area in tie_rows.values())
share = 100 * (spare_area + tie_area) / cell_area if cell_area else float("inf")

for label, rows in (("spare", spare_rows), ("tie", tie_rows)):
    for master_name in sorted(rows):
        count, area = rows[master_name]
        print(f"SPARES {label} {master_name} {count} cells {area:.2f} um2")
print(f"SPARES spares {len(spares)} cells {spare_area:.2f} um2, ties {len(ties)} cells {tie_area:.2f} um2")
print(f"SPARES area {spare_area + tie_area:.2f} um2 of {cell_area:.1f} um2 cell area, "
      f"{share:.2f} % (limit {AREA_LIMIT_PCT} %)")
figures["inventory"] = {
    "spares": {master: {"count": count, "area_um2": round(area, 3)} for master, (count, area) in spare_rows.items()},
    "ties": {master: {"count": count, "area_um2": round(area, 3)} for master, (count, area) in tie_rows.items()},
    "cell_area_um2": round(cell_area, 1),
    "spare_area_um2": round(spare_area + tie_area, 3),
    "spare_share_pct": round(share, 3) if cell_area else None,
}
if cell_area == 0:
    problem("area", "the block has no standard cell area")
elif share > AREA_LIMIT_PCT:
    problem("area", f"spares and ties take {share:.2f} % of the cell area, above {AREA_LIMIT_PCT} %")
if not spares:
    problem("inventory", "no spares: no instance is named spare_GGG_KIND")

# -----------------------------------------------------------------------------
# Register domains
# -----------------------------------------------------------------------------
# Registers that reach only scan_clk (no functional clock) are listed and
# held to the core flops, the domain that owns the test controls.
domain_of = {}
foreign = {}
tally_by_domain = {domain: 0 for domain in DOMAINS + (SCAN_CLOCK,)}
for inst in registers:
    source, _ = trace_clock(input_net(inst, "CLK"))
    domain = DOMAIN_NETS.get(source) or PORT_NETS.get(source)
    if domain:
        tally_by_domain[domain] += 1
    elif source == SCAN_CLOCK:
        tally_by_domain[SCAN_CLOCK] += 1
        domain = "core"
        if tally_by_domain[SCAN_CLOCK] <= 5:
            print(f"SPARES register {inst.getName()} traces to scan_clk only, judged against ff_core")
    else:
        foreign.setdefault(source or "no clock", []).append(inst.getName())
        continue
    domain_of[inst.getName()] = domain

others = sum(len(names) for names in foreign.values())
print(f"SPARES registers {len(registers)}: " + ", ".join(f"{domain} {count}" for domain, count in tally_by_domain.items())
      + f", other {others}")
for source, names in sorted(foreign.items()):
    problem("domain", f"{len(names)} registers clocked from {source}, none of the three domains: "
            + " ".join(names[:5]) + (" ..." if len(names) > 5 else ""))
figures["registers"] = {**tally_by_domain, "other": {source: len(names) for source, names in foreign.items()},
                        "count": len(registers)}
if not registers:
    problem("domain", "no registers found")

# -----------------------------------------------------------------------------
# Integrity
# -----------------------------------------------------------------------------
groups = {}
for name, (group, kind, inst) in spares.items():
    groups.setdefault(group, set()).add(kind)
for group in sorted(groups):
    missing = [kind for kind in EVERY_GROUP if kind not in groups[group]]
    if missing:
        problem("integrity", f"group {group:03d} lacks {' '.join(missing)}")

used_ties = set()


def check_tie(spare, iterm):
    pin = iterm.getMTerm().getName()
    expected_net = f"{spare}_{pin}"
    expected_tie = f"{spare}_tie_{pin}"
    net = iterm.getNet()
    if net is None:
        problem("integrity", f"{spare}/{pin} is floating")
        return
    if is_supply(net):
        problem("integrity", f"{spare}/{pin} is on supply net {net.getName()}")
        return
    found = drivers(net)
    if len(found) != 1 or found[0].getInst().getName() != expected_tie:
        names = " ".join(d.getInst().getName() for d in found) or "nothing"
        problem("integrity", f"{spare}/{pin} is driven by {names}, not {expected_tie}")
        return
    tie = found[0]
    used_ties.add(expected_tie)
    if tie.getInst().getMaster().getName() != TIE_MASTER or tie.getMTerm().getName() != TIE_OUTPUT:
        problem("integrity", f"{expected_tie} is {tie.getInst().getMaster().getName()}/{tie.getMTerm().getName()}, "
                f"not {TIE_MASTER}/{TIE_OUTPUT}")
    others = net.getITermCount() - 2 + net.getBTermCount()
    if others:
        problem("integrity", f"{spare}/{pin} shares its tie net {net.getName()} with {others} other pins")
    if net.getName() != expected_net:
        problem("integrity", f"{spare}/{pin} is on net {net.getName()}, not {expected_net}")


for name, (group, kind, inst) in sorted(spares.items()):
    master_name = inst.getMaster().getName()
    if master_name != PLANNED[kind]:
        problem("integrity", f"{name} is {master_name}, not {PLANNED[kind]}")
        continue
    if not inst.isFixed():
        problem("integrity", f"{name} is {inst.getPlacementStatus()}, not fixed")
    if kind in COMBINATIONAL:
        if check_dont_touch and not inst.isDoNotTouch():
            problem("integrity", f"{name} is not dont_touch")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                check_tie(name, iterm)
            elif iterm.isOutputSignal() and iterm.getNet() is not None:
                problem("integrity", f"{name}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
        continue

    # Spare flops stay off dont_touch: the clock tree builder refuses such flops.
    if check_dont_touch and inst.isDoNotTouch():
        problem("integrity", f"{name} is dont_touch")
    check_tie(name, inst.findITerm("D"))
    domain = kind.split("_", 1)[1]
    source, gated = trace_clock(input_net(inst, "CLK"))
    if source != SOURCE_NET[domain]:
        problem("integrity", f"{name}/CLK traces to {source}, not {SOURCE_NET[domain]}")
    elif gated:
        problem("integrity", f"{name}/CLK passes a clock gate on the way to {SOURCE_NET[domain]}")
    if domain not in SCANNED:
        continue
    if not reaches_scan_enable(input_net(inst, "SE")):
        problem("integrity", f"{name}/SE is not on the {SCAN_ENABLE} tree")
    if args.before_chains:
        continue
    scan_in = input_net(inst, "SI")
    if scan_in is None or not (drivers(scan_in) or scan_in.getBTermCount()):
        problem("integrity", f"{name}/SI is not driven")
    scan_out = input_net(inst, "QN")
    if scan_out is None or (scan_out.getITermCount() < 2 and not scan_out.getBTermCount()):
        problem("integrity", f"{name}/QN has no load")

for name, (group, kind, pin, inst) in sorted(ties.items()):
    if name in used_ties:
        if check_dont_touch and not inst.isDoNotTouch():
            problem("integrity", f"{name} is not dont_touch")
        if not inst.isPlaced():
            problem("integrity", f"{name} is not placed")
    elif f"spare_{group:03d}_{kind}" in spares:
        problem("integrity", f"{name} does not drive spare_{group:03d}_{kind}/{pin}")
    else:
        problem("integrity", f"{name} has no spare_{group:03d}_{kind}")

print(f"SPARES groups {len(groups)}, " + ", ".join(
    f"{kind} in {sum(kind in kinds for kinds in groups.values())}" for kind in FLOPS))
figures["groups"] = len(groups)

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
class Buckets:
    """Points in square cells, searched ring by ring for the nearest one in
    Manhattan distance."""

    def __init__(self, points, size):
        self.size = size
        self.cells = {}
        for x, y, name in points:
            self.cells.setdefault((int(x // size), int(y // size)), []).append((x, y, name))
        columns = [key[0] for key in self.cells]
        rows = [key[1] for key in self.cells]
        self.low = (min(columns), min(rows))
        self.high = (max(columns), max(rows))

    def ring(self, column, row, radius):
        if radius == 0:
            yield (column, row)
            return
        for step in range(-radius, radius + 1):
            yield (column + step, row - radius)
            yield (column + step, row + radius)
        for step in range(-radius + 1, radius):
            yield (column - radius, row + step)
            yield (column + radius, row + step)

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        last = max(abs(column - self.low[0]), abs(column - self.high[0]),
                   abs(row - self.low[1]), abs(row - self.high[1]))
        best = (math.inf, None)
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for point_x, point_y, name in self.cells.get(key, ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if distance < best[0]:
                        best = (distance, name)
            # Every point outside this ring is at least radius whole cells away.
            if best[0] <= radius * self.size:
                break
        return best


def output_pin(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


targets = {}
for reach_type, kinds in REACH_TYPES.items():
    targets[reach_type] = [(*centre(output_pin(inst)), name)
                           for name, (_, kind, inst) in spares.items() if kind in kinds]
for domain in DOMAINS:
    targets[f"ff_{domain}"] = [(*centre(inst.findITerm("D")), name)
                               for name, (_, kind, inst) in spares.items() if kind == f"ff_{domain}"]

places = {}
for inst in registers:
    if inst.getName() not in domain_of:
        continue
    if not inst.isPlaced() or inst.findITerm("D") is None:
        problem("reach", f"register {inst.getName()} is not placed or has no D pin")
        continue
    places[inst.getName()] = centre(inst.findITerm("D"))

figures["reach"] = {}
if spares and places:
    for reach_type, points in targets.items():
        if reach_type.startswith("ff_"):
            domain = reach_type[3:]
            members = [name for name in places if domain_of[name] == domain]
            label = f"flop {domain}"
        else:
            members = list(places)
            label = reach_type
        if not members:
            continue
        if not points:
            problem("reach", f"{len(members)} registers need a {reach_type} spare and there is none")
            continue
        index = Buckets(points, REACH_LIMIT_UM)
        distances = []
        for name in members:
            distance, spare = index.nearest(*places[name])
            distances.append((distance, name, spare))
        distances.sort()
        greatest, worst, worst_spare = distances[-1]
        percentile = distances[max(0, math.ceil(0.95 * len(distances)) - 1)][0]
        print(f"SPARES reach {label:10s} {len(members):6d} registers, greatest {greatest:6.2f} um "
              f"({worst} to {worst_spare}), 95th percentile {percentile:6.2f} um")
        beyond = [name for distance, name, _ in distances if distance > REACH_LIMIT_UM]
        figures["reach"][reach_type] = {"registers": len(members), "greatest_um": round(greatest, 3),
                                        "p95_um": round(percentile, 3), "worst": worst, "beyond": len(beyond)}
        if beyond:
            across = [places[name][0] for name in beyond]
            up = [places[name][1] for name in beyond]
            problem("reach", f"{len(beyond)} registers farther than {REACH_LIMIT_UM:g} um from any {reach_type} spare, "
                    f"in x {min(across):.1f} to {max(across):.1f} um, y {min(up):.1f} to {max(up):.1f} um; "
                    f"worst {worst} at {greatest:.2f} um, D pin at "
                    f"({places[worst][0]:.1f}, {places[worst][1]:.1f})")

# -----------------------------------------------------------------------------
# Pin channels
# -----------------------------------------------------------------------------
# Each SRAM's pin channel is a soft blockage beside the SRAM. For each, the
# register in it farthest from the spares (the greatest of its distances to
# the types that reach it) and its distance to each type.
figures["channels"] = {}
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
print(f"SPARES pin channels {len(soft)}")
if spares and places:
    indexes = {reach_type: Buckets(points, REACH_LIMIT_UM) for reach_type, points in targets.items() if points}
    for box in soft:
        x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        owner = [m.getName() for m in macros
                 if m.getBBox().xMin() <= box.xMax() and box.xMin() <= m.getBBox().xMax()
                 and m.getBBox().yMin() <= box.yMax() and box.yMin() <= m.getBBox().yMax()]
        label = "/".join(sorted(owner)) or f"({x0:.1f}, {y0:.1f})"
        inside = [name for name, (x, y) in places.items() if x0 <= x <= x1 and y0 <= y <= y1]
        if not inside:
            print(f"SPARES channel {label}: no register")
            figures["channels"][label] = {"registers": 0}
            continue
        worst = None
        for name in inside:
            kinds = list(REACH_TYPES) + [f"ff_{domain_of[name]}"]
            distances = {kind: indexes[kind].nearest(*places[name])[0] for kind in kinds if kind in indexes}
            far = max(distances.values())
            if worst is None or far > worst[0]:
                worst = (far, name, distances)
        far, name, distances = worst
        print(f"SPARES channel {label}: {len(inside)} registers, farthest {name} at {far:.2f} um: "
              + ", ".join(f"{kind} {distance:.2f}" for kind, distance in distances.items()))
        figures["channels"][label] = {"registers": len(inside), "farthest": name, "greatest_um": round(far, 3),
                                      "by_type_um": {kind: round(d, 3) for kind, d in distances.items()}}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
shown = {}
for group, text in problems:
    shown[group] = shown.get(group, 0) + 1
    if shown[group] <= LISTED:
        print(f"SPARES FAIL {group}: {text}")
for group, count in shown.items():
    if count > LISTED:
        print(f"SPARES FAIL {group}: {count - LISTED} more not listed")

figures["problems"] = [f"{group}: {text}" for group, text in problems]
if args.json:
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2, sort_keys=True)

if problems:
    print(f"SPARES FAIL {len(problems)} problems")
    sys.exit(1)
print(f"SPARES PASS {len(spares)} spares in {len(groups)} groups, {share:.2f} % of cell area, "
      f"every register within {REACH_LIMIT_UM:g} um of each type")
