# =============================================================================
# eco_restore.py : wires that the routing check's repair only wrote again
# =============================================================================
# The routing check's repair (flow/drc_guard.tcl) loads every net of the block
# into the router and writes every net back. A net that it did not route
# again keeps its shapes, but the router drops the taper flag of the via
# segments of every net with a non-default rule (the clock nets), so the
# database holds those wires changed. This step gives each net whose shapes
# equal those before the repair its wire from before, flags and all, and
# counts the nets whose shapes the repair changed.
#
# IN_DB: the checked database, BEFORE_DB: the database before the check, of
# the same lineage, OUT_DB: the result.
import os
import sys
import time

import odb
import openroad

IN_DB     = os.environ["IN_DB"]
BEFORE_DB = os.environ["BEFORE_DB"]
OUT_DB    = os.environ["OUT_DB"]

start = time.time()


def report(message):
    print(f"ECO-RESTORE {time.time() - start:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"ECO-RESTORE ERROR {message}", flush=True)
    sys.exit(1)


def encoding(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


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


openroad.set_thread_count(int(os.environ.get("NUM_THREADS", "1")))
tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)
design.readDb(IN_DB)
block = design.getBlock()

before_db = odb.dbDatabase.create()
odb.read_db(before_db, BEFORE_DB)
before = before_db.getChip().getBlock()
report(f"read {IN_DB} and {BEFORE_DB}")

restored = []
rerouted = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    name = net.getName()
    old = before.findNet(name)
    if old is None or old.getWire() is None:
        fail(f"net {name} has wires after the check but none before it")
    if encoding(net.getWire()) == encoding(old.getWire()):
        continue
    if wire_shapes(net) != wire_shapes(old):
        rerouted.append(name)
        continue
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    wire.append(old.getWire())
    if encoding(wire) != encoding(old.getWire()):
        fail(f"net {name}: the restored wire differs from the one before the check")
    restored.append(name)

ndr = sum(1 for name in restored if block.findNet(name).getNonDefaultRule() is not None)
report(f"{len(restored)} nets written again with unchanged shapes take their wires from before "
       f"({ndr} of them with a non-default rule)")
report(f"{len(rerouted)} nets routed again by the check keep their new wires")
for name in rerouted:
    print(f"ECO-RESTORE rerouted {name}")
odb.write_db(block.getDataBase(), OUT_DB)
