# =============================================================================
# make_toy.py : small ECO on the routed block, test input of eco_route
# =============================================================================
import os
import sys

import odb
from openroad import Design, Tech

in_db = os.environ["IN_DB"]
out_db = os.environ["OUT_DB"]
anchor_name = os.environ.get("TOY_ANCHOR", "u_ring.u_adc_cross.ack_reg")

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
db = block.getDb()

anchor = block.findInst(anchor_name)
if anchor is None:
    sys.exit(f"TOY anchor {anchor_name} not found")
ax, ay = anchor.getLocation()


def net_of(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        sys.exit(f"TOY {inst.getName()}/{pin} is not connected")
    return net


# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# A run of abutting filler cells in one row, nearest to the anchor, takes
# each new cell. Only the fillers under it are removed.
rows = {}
for row in block.getRows():
    rows[row.getOrigin()[1]] = row
cells = {}
for inst in block.getInsts():
    x, y = inst.getLocation()
    if y in rows and abs(y - ay) < 8000 and abs(x - ax) < 15000:
        cells.setdefault(y, []).append(inst)


def is_filler(inst):
    return inst.getMaster().getName().startswith("FILLER")


taken = []


def free_run(width):
    best = None
    for y, insts in cells.items():
        insts.sort(key=lambda inst: inst.getLocation()[0])
        for start in range(len(insts)):
            run = []
            x0 = insts[start].getLocation()[0]
            for inst in insts[start:]:
                if not is_filler(inst) or inst.getBBox().xMin() != x0 + sum(f.getMaster().getWidth() for f in run):
                    break
                run.append(inst)
                if sum(f.getMaster().getWidth() for f in run) >= width:
                    break
            if sum(f.getMaster().getWidth() for f in run) < width:
                continue
            if any(t[1] == y and t[0] < x0 + width and x0 < t[2] for t in taken):
                continue
            distance = abs(x0 - ax) + abs(y - ay)
            if best is None or distance < best[0]:
                best = (distance, x0, y, run)
    if best is None:
        sys.exit(f"TOY no free run of {width} near the anchor")
    return best


def place(name, master_name):
    master = db.findMaster(master_name)
    _, x, y, run = free_run(master.getWidth())
    for filler in run:
        cells[y].remove(filler)
        odb.dbInst_destroy(filler)
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(rows[y].getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    taken.append((x, y, x + master.getWidth()))
    cells[y].append(inst)
    print(f"TOY placed {name} {master_name} at ({x / 1000:.3f}, {y / 1000:.3f}), {len(run)} fillers removed")
    return inst


def new_net(name):
    return odb.dbNet_create(block, name)


# -----------------------------------------------------------------------------
# Cells and connections
# -----------------------------------------------------------------------------
clock = net_of(anchor, "CLK")
scan_enable = net_of(anchor, "SE")
anchor_out = net_of(anchor, "QN")

sources = []
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("u_ring.u_adc_cross.") and inst.getMaster().getName().startswith("SDFH") and inst != anchor:
        x, y = inst.getLocation()
        sources.append((abs(x - ax) + abs(y - ay), name, inst))
sources.sort()
data = [net_of(entry[2], "QN") for entry in sources[:2]]

flop0 = place("eco_toy_flop0", "SDFHx1_ASAP7_75t_R")
flop1 = place("eco_toy_flop1", "SDFHx1_ASAP7_75t_R")
inverter = place("eco_toy_inv", "INVx1_ASAP7_75t_R")
gate = place("eco_toy_nand", "NAND2x1_ASAP7_75t_R")

out0 = new_net("eco_toy_n0")
out1 = new_net("eco_toy_n1")
inverted = new_net("eco_toy_n2")
result = new_net("eco_toy_n3")

flop0.findITerm("CLK").connect(clock)
flop0.findITerm("SE").connect(scan_enable)
flop0.findITerm("SI").connect(anchor_out)
flop0.findITerm("D").connect(data[0])
flop0.findITerm("QN").connect(out0)
flop1.findITerm("CLK").connect(clock)
flop1.findITerm("SE").connect(scan_enable)
flop1.findITerm("SI").connect(out0)
flop1.findITerm("D").connect(data[1])
flop1.findITerm("QN").connect(out1)
inverter.findITerm("A").connect(out0)
inverter.findITerm("Y").connect(inverted)
gate.findITerm("A").connect(inverted)
gate.findITerm("B").connect(out1)
gate.findITerm("Y").connect(result)

# One input pin of an existing gate near the anchor moves to the new net.
moved = None
for inst in block.getInsts():
    if inst.getName().startswith("u_ring.u_adc_cross.") and inst.getMaster().getName().startswith("AO21"):
        x, y = inst.getLocation()
        if moved is None or abs(x - ax) + abs(y - ay) < moved[0]:
            moved = (abs(x - ax) + abs(y - ay), inst)
moved_pin = moved[1].findITerm("A1")
old_net = moved_pin.getNet()
moved_pin.disconnect()
moved_pin.connect(result)
print(f"TOY moved {moved[1].getName()}/A1 from {old_net.getName()} to {result.getName()}")

design.evalTclString("global_connect")
odb.write_db(db, out_db)
