# =============================================================================
# eco_settle.py : untouched nets take back their wires from the reference
# =============================================================================
# The routing check's repair routes the nets at its markers again in the whole
# block, and its router moves their neighbours too, so untouched nets leave
# their release wires where nothing forced them to. This step gives every
# untouched net whose wires differ from the reference database its reference
# wire back, runs the router's checker on the whole block, and takes the
# repaired wire again for each such net at a marker that the check of the
# repaired block did not find. The tile-edge rule of drc_guard.tcl does not
# serve here: in the first trial of this step, restored nets shorted on M3 and
# M4 on the checker's tile lines. The repaired block has no marker away from
# them, so every marker that is not among its own is counted.
#
# The checker reads the block once a session and does not see later changes
# of its wires, so this script is one round: the first round (IN_DB equal to
# REPAIRED_DB) gives every such net its reference wire, and each round checks
# the block as it reads it, takes the repaired wires of the restored nets at
# the markers, and writes OUT_DB. It exits 0 when its check found no marker,
# 3 when it took wires back and the block needs another round, and 1 on a
# marker on no restored net or any other error. With ECO_SETTLE_BASELINE
# unset, it only checks IN_DB and writes the report, the baseline of the
# rounds.
#
# IN_DB: the database of the round, REPAIRED_DB: the checked and restored
# database, REF_DB: the reference (release) database, ECO_TOUCHED: the touched
# nets, one a line, OUT_DB: the result.
import os
import re
import sys
import time

import odb
import openroad

IN_DB   = os.environ["IN_DB"]
REF_DB  = os.environ["REF_DB"]
OUT_DB  = os.environ["OUT_DB"]
TOUCHED = os.environ["ECO_TOUCHED"]
REPAIRED_DB = os.environ["REPAIRED_DB"]
REPORT  = os.environ["ECO_SETTLE_REPORT"]
BASELINE = os.environ.get("ECO_SETTLE_BASELINE", "")

start = time.time()


def report(message):
    print(f"ECO-SETTLE {time.time() - start:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"ECO-SETTLE ERROR {message}", flush=True)
    sys.exit(1)


def encoding(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def set_wire(net, source):
    """The net's wire becomes a copy of the source net's wire."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    wire.append(source.getWire())
    if encoding(wire) != encoding(source.getWire()):
        fail(f"net {net.getName()}: the copied wire differs from its source")


tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)
design.readDb(IN_DB)
design.evalTclString(f"set_thread_count {int(os.environ.get('NUM_THREADS', '1'))}")
block = design.getBlock()
repaired = read(REPAIRED_DB)
reference = read(REF_DB)
with open(TOUCHED) as handle:
    touched = {line.strip() for line in handle if line.strip()}
report(f"read {IN_DB}, {REPAIRED_DB}, {REF_DB} and {len(touched)} touched nets")

# -----------------------------------------------------------------------------
# Candidates: untouched routed nets whose wires differ from the reference
# -----------------------------------------------------------------------------
candidates = []
for net in repaired.getNets():
    name = net.getName()
    if net.isSpecial() or net.getWire() is None or name in touched:
        continue
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    old = reference.findNet(name)
    if old is None or old.getWire() is None:
        fail(f"untouched net {name} has no wire in the reference")
    if encoding(net.getWire()) != encoding(old.getWire()):
        candidates.append(name)
report(f"{len(candidates)} untouched nets of the repaired block differ from the reference")
if not candidates and not BASELINE:
    report("nothing to settle")
    sys.exit(4)
if BASELINE and os.path.samefile(IN_DB, REPAIRED_DB):
    for name in candidates:
        set_wire(block.findNet(name), reference.findNet(name))
restored = {name for name in candidates
            if encoding(block.findNet(name).getWire()) == encoding(reference.findNet(name).getWire())}
report(f"{len(restored)} of them hold their reference wires in this round")

# -----------------------------------------------------------------------------
# Corners near changed wires
# -----------------------------------------------------------------------------
# The router's checker does not report the deck's corner-to-corner spacing
# (M2.S.6 and M3.S.6), so a restored net with a convex corner closer than
# 20 nm to one of a changed wire takes its repaired wire again before the
# check. The rule is the route stage's (flow/eco_corners.py). Changed wires
# are those of the touched nets and of the nets that hold repaired wires.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_corners  # noqa: E402


def settle_corners():
    changed = touched | (set(candidates) - restored)
    shapes = eco_corners.Shapes()
    for name in changed | restored:
        net = block.findNet(name)
        if net is not None:
            for box in eco_corners.wire_boxes(net.getWire()):
                shapes.add(f"net:{name}", box)
    back = set()
    for layer, owner, point, other, other_point, distance in eco_corners.hits(shapes, [f"net:{name}" for name in restored]):
        if other[4:] in changed:
            back.add(owner[4:])
    for name in back:
        set_wire(block.findNet(name), repaired.findNet(name))
        print(f"ECO-SETTLE keeps the repaired wire of {name}: a corner near a changed wire", flush=True)
    return back


if BASELINE:
    while True:
        near = settle_corners()
        restored -= near
        if not near:
            break
    report(f"{len(restored)} hold their reference wires after the corner rule")

# -----------------------------------------------------------------------------
# Checker markers
# -----------------------------------------------------------------------------
BOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")


def check(path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)
    began = time.time()
    design.evalTclString(f"drt::check_drc -output_file {path}")
    if not os.path.exists(path):
        fail(f"the checker wrote no report {path}")
    markers = parse(path)
    report(f"check took {time.time() - began:.0f} s: {len(markers)} markers")
    return markers


def parse(path):
    markers, kind, sources = [], None, ""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^violation type: (.+)$", line)
            if found:
                kind, sources = found.group(1), ""
                continue
            found = re.match(r"^\s+srcs:(.*)$", line)
            if found:
                sources = found.group(1)
                continue
            found = BOX.match(line)
            if found:
                x1, y1, x2, y2 = (float(found.group(i)) for i in range(1, 5))
                markers.append((kind, found.group(5), (x1, y1, x2, y2), sources.split()))
                continue
            if line.strip():
                fail(f"checker report line not understood: {line.rstrip()}")
    return markers


def key(marker):
    return (marker[0], marker[1], marker[2])


# -----------------------------------------------------------------------------
# Round
# -----------------------------------------------------------------------------
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CTS_LAYERS']}")
if not BASELINE:
    check(REPORT)
    report("baseline written")
    sys.exit(0)
baseline = {key(marker) for marker in parse(BASELINE)}
markers = [marker for marker in check(REPORT) if key(marker) not in baseline]
report(f"{len(markers)} markers that the repaired block does not have")
back = set()
for kind, layer, box, sources in markers:
    names = {source[4:] for source in sources if source.startswith("net:")}
    hit = names & restored
    print(f"ECO-SETTLE marker {kind} {layer} ({' '.join(f'{v:.3f}' for v in box)}) "
          f"{' '.join(sorted(names))}", flush=True)
    if not hit:
        fail(f"a marker on {layer} lies on no restored net: {' '.join(sources)}")
    back |= hit
for name in sorted(back):
    set_wire(block.findNet(name), repaired.findNet(name))
    print(f"ECO-SETTLE keeps the repaired wire of {name}", flush=True)
restored -= back
report(f"{len(markers)} markers, {len(back)} nets take their repaired wires again; "
       f"{len(restored)} of {len(candidates)} untouched nets hold their reference wires")
category = block.findMarkerCategory("DRC")
if category is not None:
    odb.dbMarkerCategory_destroy(category)
odb.write_db(block.getDataBase(), OUT_DB)
if markers:
    sys.exit(3)
for name in sorted(set(candidates) - restored):
    print(f"ECO-SETTLE moved {name}", flush=True)
report("no marker: the block is settled")
