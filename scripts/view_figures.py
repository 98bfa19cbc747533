# =============================================================================
# view_figures.py : outline, SRAMs, supply pins and chains of a database
# =============================================================================
import json
import os
import re
import sys

import odb

DOMAINS = {"clk_core": "core_clk", "clk_adc": "adc_clk", "clk_ring": "ring_clk"}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return round(value / dbu, 4)


def plain(name):
    return name.replace("\\", "")


def input_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# -----------------------------------------------------------------------------
# Clock domain of a register, through tree buffers and clock gates
# -----------------------------------------------------------------------------
domain_of_net = {}


def trace_domain(net):
    passed = []
    found = None
    while net is not None and len(passed) < 24:
        if net.getId() in domain_of_net:
            found = domain_of_net[net.getId()]
            break
        if net.getName() in DOMAINS:
            found = DOMAINS[net.getName()]
            break
        passed.append(net)
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = input_net(driver.getInst(), "CLK")
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = input_net(driver.getInst(), "A")
        else:
            break
    for net in passed:
        domain_of_net[net.getId()] = found
    return found


def domain(inst, pin="CLK"):
    return trace_domain(input_net(inst, pin))


# -----------------------------------------------------------------------------
# Outline and SRAMs
# -----------------------------------------------------------------------------
die = block.getDieArea()
core = block.getCoreArea()
figures = {
    "die_um": [um(die.dx()), um(die.dy())],
    "core_um": [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())],
}

srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        box = inst.getBBox()
        pins = [pin for pin in ("clk", "wclk", "rclk") if inst.findITerm(pin)]
        srams.append({"instance": re.sub(r"\.u_macro$", "", plain(inst.getName())), "macro": master.getName(),
                      "x_um": um(box.xMin()), "y_um": um(box.yMin()), "width_um": um(box.getDX()),
                      "height_um": um(box.getDY()), "orient": inst.getOrient(),
                      "clocks": sorted({str(domain(inst, pin)) for pin in pins})})
figures["srams"] = sorted(srams, key=lambda sram: sram["x_um"])

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
supplies = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    straps = set()
    layers = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.yMin() == die.yMin() and box.yMax() == die.yMax():
                straps.add((um(box.xMin()), um(box.xMax())))
    straps = sorted(straps)
    pitches = {round(b[0] - a[0], 4) for a, b in zip(straps, straps[1:])}
    supplies[bterm.getName()] = {"use": bterm.getSigType(), "layers": sorted(layers), "straps": len(straps),
                                 "width_um": round(straps[0][1] - straps[0][0], 4) if straps else None,
                                 "first_um": straps[0][0] if straps else None,
                                 "last_um": straps[-1][0] if straps else None,
                                 "pitch_um": pitches.pop() if len(pitches) == 1 else None}
figures["supplies"] = supplies

# -----------------------------------------------------------------------------
# Scan chains, from each scan_in port to its scan_out port
# -----------------------------------------------------------------------------
PASS_CELLS = ("BUF", "HB", "INV")


def next_stop(net):
    # Follow buffers, inverters and lockup latches to the next scan input or
    # scan output port. Returns the stop and the latches passed.
    frontier = [(net, [], 0)]
    stops = []
    while frontier:
        current, latches, inversions = frontier.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                stops.append(("port", bterm.getName(), latches, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(("SDFH", "SDFL")) and pin == "SI":
                stops.append(("flop", inst, latches, inversions))
            elif master.startswith("DLL") and pin == "D":
                frontier.append((input_net(inst, "Q"), latches + [inst], inversions))
            elif master.startswith(PASS_CELLS) and pin == "A":
                step = 1 if master.startswith("INV") else 0
                frontier.append((input_net(inst, "Y"), latches, inversions + step))
    return stops


chains = []
index = 0
while True:
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        break
    net = bterm.getNet()
    flops, lockups, domains = [], [], []
    inversions = 0
    while net is not None:
        stops = next_stop(net)
        if len(stops) != 1:
            print(f"FIGURES chain {index} breaks after {len(flops)} flops")
            sys.exit(1)
        kind, stop, latches, passed = stops[0]
        inversions += passed
        for latch in latches:
            lockups.append({"name": plain(latch.getName()), "clock": domain(latch),
                            "after": plain(flops[-1].getName()) if flops else None})
        if kind == "port":
            end = stop
            break
        flops.append(stop)
        inversions += 1
        clock = domain(stop)
        if not domains or domains[-1] != clock:
            domains.append(clock)
        for lockup in lockups:
            if lockup.get("before") is None and lockup["after"] == (plain(flops[-2].getName()) if len(flops) > 1 else None):
                lockup["before"] = plain(stop.getName())
                lockup["to_clock"] = clock
        net = input_net(stop, "QN")
    chains.append({"chain": index, "length": len(flops), "scan_out": end, "domains": domains,
                   "inverted": inversions % 2 == 1, "first": plain(flops[0].getName()),
                   "last": plain(flops[-1].getName()), "lockups": lockups})
    index += 1
figures["chains"] = chains

with open(os.environ["OUT_JSON"], "w") as handle:
    json.dump(figures, handle, indent=1)
for chain in chains:
    print(f"FIGURES chain {chain['chain']:2d} length {chain['length']} domains {' '.join(map(str, chain['domains']))} "
          f"lockups {len(chain['lockups'])}")
print(f"FIGURES {len(srams)} SRAMs, supplies {', '.join(supplies)}")
