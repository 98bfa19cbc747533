# =============================================================================
# make_bad.py : routed ECO block broken three ways, for the ECO checks
# =============================================================================
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_DB"])
block = database.getChip().getBlock()
with open(os.environ["ECO_NETS"]) as handle:
    touched = [line.strip() for line in handle if line.strip()]
with open(os.environ["ECO_NETS"] + ".window") as handle:
    x0, y0, x1, y1 = (int(value) for value in handle.read().split())

# Unrouted: the first touched net loses its wire
unrouted = block.findNet(touched[0])
odb.dbWire_destroy(unrouted.getWire())

# Open: the second touched net takes a pin far outside the window
opened = block.findNet(touched[1])
for inst in block.getInsts():
    x, y = inst.getLocation()
    if x > x1 + 50000 and inst.getMaster().getName().startswith("INV"):
        pin = inst.findITerm("A")
        pin.disconnect()
        pin.connect(opened)
        break

# Short: a stray M2 wire across the middle of the window
stray = odb.dbNet_create(block, "eco_bad_stray")
wire = odb.dbWire_create(stray)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(database.getTech().findLayer("M2"), "ROUTED")
middle = (y0 + y1) // 2 // 36 * 36
encoder.addPoint(x0 + 1000, middle)
encoder.addPoint(x1 - 1000, middle)
encoder.end()

odb.write_db(database, os.environ["OUT_DB"])
print(f"BAD unrouted {unrouted.getName()}, open {opened.getName()}, stray M2 wire at y {middle / 1000:.3f}")
