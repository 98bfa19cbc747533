# =============================================================================
# scan.py : scan flop replacement and chain stitching
# =============================================================================
import fnmatch
import os
import sys

import odb
import openroad

STEP       = os.environ["SCAN_STEP"]
CHAINS     = int(os.environ["SCAN_CHAINS"])
EXCLUDE    = os.environ["SCAN_EXCLUDE"].split()
DOMAINS    = os.environ["SCAN_DOMAINS"].split()
LOCKUP     = os.environ["SCAN_LOCKUP"]
OUT_BUFFER = os.environ["SCAN_OUT_BUFFER"]
BAND       = float(os.environ["SCAN_BAND"])
SPARES     = os.environ.get("SCAN_SPARES", "")

openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
db = block.getDataBase()


def fail(message):
    print(f"SCAN ERROR {message}")
    sys.exit(1)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


DOMAIN_OF_NET = {}


def clock_domain(inst):
    """Trace a flop's clock back through gates and buffers to a domain net."""
    net = input_net(inst, "CLK")
    if net is None:
        return None
    if net.getId() not in DOMAIN_OF_NET:
        DOMAIN_OF_NET[net.getId()] = trace_clock(net)
    return DOMAIN_OF_NET[net.getId()]


def trace_clock(net):
    for _ in range(16):
        if net is None:
            return None
        if net.getName() in DOMAINS:
            return net.getName()
        driver = driver_of(net)
        if driver is None:
            return net.getName()
        master = driver.getInst().getMaster()
        name = master.getName()
        if name.startswith("ICG"):
            net = input_net(driver.getInst(), "CLK")
        elif name.startswith(("BUF", "HB", "CKINVDC", "INV")):
            net = input_net(driver.getInst(), "A")
        else:
            return net.getName()
    return None


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFFHQN", "DFFLQN", "SDFH", "SDFL"))


# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN (and DFFLQNxN SDFLxN). Both hold QN = !D, so the
# function is unchanged. The new cell takes the old one's name.
def replace():
    scan_en = block.findNet("scan_en")
    if scan_en is None:
        fail("no scan_en net")

    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    domain = {inst.getName(): clock_domain(inst) for inst in flops}

    # A flop whose D comes straight from a flop of another domain is the first
    # stage of a synchronizer and stays off the chains.
    first_stage = set()
    for inst in flops:
        d_net = input_net(inst, "D")
        driver = driver_of(d_net) if d_net else None
        if driver and is_flop(driver.getInst()):
            if domain[driver.getInst().getName()] != domain[inst.getName()]:
                first_stage.add(inst.getName())

    replaced = 0
    kept = {"excluded by name": 0, "synchronizer first stage": 0, "outside the domains": 0}
    for inst in flops:
        name = inst.getName()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in EXCLUDE):
            kept["excluded by name"] += 1
            continue
        if name in first_stage:
            kept["synchronizer first stage"] += 1
            continue
        if domain[name] not in DOMAINS:
            kept["outside the domains"] += 1
            continue

        old_master = inst.getMaster().getName()
        new_name = old_master.replace("DFFHQN", "SDFH").replace("DFFLQN", "SDFL")
        master = db.findMaster(new_name)
        if master is None:
            fail(f"no scan flop {new_name}")
        nets = {pin: input_net(inst, pin) for pin in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_en)
        replaced += 1

    print(f"SCAN replaced {replaced} flops")
    for reason, count in kept.items():
        print(f"SCAN kept {count} flops: {reason}")
    left = sorted({i.getMaster().getName() for i in block.getInsts()
                   if i.getMaster().getName().startswith(("DFF", "ASYNC"))})
    print(f"SCAN plain flop masters left: {' '.join(left) or 'none'}")


# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Flops are ordered domain by domain, west to east, in vertical bands whose
# direction alternates. The order is cut into equal chains, so at most one
# chain crosses each domain boundary, through a lockup latch.
def serpentine(flops):
    def key(inst):
        x, y = inst.getLocation()
        band = int(x / (BAND * block.getDbUnitsPerMicron()))
        return (band, y if band % 2 == 0 else -y, x)
    return sorted(flops, key=key)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return bterm


def free_scan_outputs():
    """Detach the scan outputs from the RTL's constant and remove its tie logic."""
    bterms = [port_net(f"scan_out[{c}]") for c in range(CHAINS)]
    suspects = []
    for bterm in bterms:
        net = bterm.getNet()
        if net is not None:
            bterm.disconnect()
            suspects.append(net)
    while suspects:
        net = suspects.pop()
        if net.getBTermCount() or any(not i.isOutputSignal() for i in net.getITerms()):
            continue
        driver = driver_of(net)
        if driver is not None:
            inst = driver.getInst()
            if not inst.getMaster().getName().startswith(("BUF", "TIE")):
                continue
            outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
            if any(n.getITermCount() > 1 or n.getBTermCount() for n in outputs):
                continue
            inputs = [i.getNet() for i in inst.getITerms()
                      if i.isInputSignal() and i.getNet() is not None]
            odb.dbInst_destroy(inst)
            suspects.extend(inputs)
        if net.getITermCount() == 0 and net.getBTermCount() == 0:
            odb.dbNet_destroy(net)
    return bterms


def stitch():
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "SDFL"))]
    if len(flops) < CHAINS:
        fail(f"only {len(flops)} scan flops")
    by_domain = {}
    for inst in flops:
        by_domain.setdefault(clock_domain(inst), []).append(inst)
    order = []
    for name in sorted(by_domain, key=lambda d: sum(i.getLocation()[0] for i in by_domain[d]) / len(by_domain[d])):
        members = serpentine(by_domain[name])
        # A domain's last flop drives the long link to the next domain's
        # lockup latch, which design-rule repair buffers and upsizes. Spare
        # flops (SCAN_SPARES) must keep their size, so the last register of
        # the domain is moved behind them.
        if SPARES:
            registers = [i for i, inst in enumerate(members) if not fnmatch.fnmatchcase(inst.getName(), SPARES)]
            if registers and registers[-1] != len(members) - 1:
                members.append(members.pop(registers[-1]))
        order.extend((name, inst) for inst in members)

    outputs = free_scan_outputs()
    lockup_master = db.findMaster(LOCKUP)
    buffer_master = db.findMaster(OUT_BUFFER)
    lengths = []
    lockups = 0
    for chain in range(CHAINS):
        start = chain * len(order) // CHAINS
        end = (chain + 1) * len(order) // CHAINS
        members = order[start:end]
        lengths.append(len(members))

        source = port_net(f"scan_in[{chain}]").getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_in[{chain}]")
            port_net(f"scan_in[{chain}]").connect(source)
        previous = None
        for domain, inst in members:
            if previous is not None and previous[0] != domain:
                launch = previous[1]
                latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{chain}_{lockups}")
                latch.setLocation(*inst.getLocation())
                latch.setPlacementStatus("PLACED")
                latch.findITerm("D").connect(source)
                latch.findITerm("CLK").connect(input_net(launch, "CLK"))
                source = odb.dbNet_create(block, f"scan_lockup_{chain}_{lockups}_q")
                latch.findITerm("Q").connect(source)
                lockups += 1
            inst.findITerm("SI").connect(source)
            source = input_net(inst, "QN")
            if source is None:
                source = odb.dbNet_create(block, f"{inst.getName()}_qn")
                inst.findITerm("QN").connect(source)
            previous = (domain, inst)

        last = previous[1]
        driver = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
        driver.setLocation(*last.getLocation())
        driver.setPlacementStatus("PLACED")
        driver.findITerm("A").connect(source)
        out_net = odb.dbNet_create(block, f"scan_out_{chain}_net")
        driver.findITerm("Y").connect(out_net)
        outputs[chain].connect(out_net)

        print(f"SCAN chain {chain:2d} length {len(members):5d} "
              f"domains {' '.join(sorted({d for d, _ in members}))}")

    drive_scan_enable()

    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"SCAN {len(order)} flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)} "
          f"({100 * spread:.2f} %), {lockups} lockup latches")


# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. Its loads are grouped by
# location, FANOUT to a buffer, level by level, until the port drives no more
# than FANOUT buffers. Repair then only sizes the tree.
def drive_scan_enable():
    port_net = block.findNet("scan_en")
    buffer_master = db.findMaster(os.environ["SCAN_EN_BUFFER"])
    fanout = int(os.environ["SCAN_EN_FANOUT"])
    loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
    level = 0
    while len(loads) > fanout:
        level += 1
        ordered = sorted(loads, key=lambda i: (int(i.getInst().getLocation()[0] / 8000), i.getInst().getLocation()[1]))
        drivers = []
        for group in range(0, len(ordered), fanout):
            members = ordered[group:group + fanout]
            name = f"scan_en_buffer_{level}_{group // fanout}"
            buffer = odb.dbInst_create(block, buffer_master, name)
            x = sum(i.getInst().getLocation()[0] for i in members) // len(members)
            y = sum(i.getInst().getLocation()[1] for i in members) // len(members)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            net = odb.dbNet_create(block, name + "_net")
            for iterm in members:
                iterm.disconnect()
                iterm.connect(net)
            buffer.findITerm("Y").connect(net)
            buffer.findITerm("A").connect(port_net)
            drivers.append(buffer.findITerm("A"))
        loads = drivers
    print(f"SCAN scan_en tree of {level} levels, {len(loads)} loads on the port")


if STEP == "replace":
    replace()
elif STEP == "stitch":
    stitch()
else:
    fail(f"unknown step {STEP}")

design.writeDb(os.environ["OUT_DB"])
