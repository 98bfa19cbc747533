#!/usr/bin/env python3
# =============================================================================
# occ_cone.py : controller cone, its delays and cell models
# =============================================================================
import argparse
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TREE_CELLS  = ("BUF", "HB", "INV", "CKINV")
INVERTING   = ("INV", "CKINV")
REGISTERS   = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
FLAVORS     = ("R", "L", "SL")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT     = re.compile(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\S+)\s*$")
TRIPLE   = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
VALUE    = re.compile(r"\(([-\d.:]+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE\s*([\d.]*)\s*(ps|ns|us)\)$")
UNITS    = {"ps": 0.001, "ns": 1.0, "us": 1000.0}


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            statements = handle.read().split(";")
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        for statement in statements:
            match = PORT.match(statement)
            if match:
                if match.group(1) == "input" and not match.group(2):
                    self.inputs.add(match.group(3))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "wire", "assign"):
                continue
            master, name, body = match.groups()
            name = plain(name)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise SystemExit(f"error: no cell instance read from {path}")

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]


def plain(name):
    """Instance name as OpenDB holds it, without Verilog or SDF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def identifier(name, taken):
    """A simple identifier, since the SDF reader of Icarus takes no escapes."""
    base = re.sub(r"\W", "_", name)
    result = base
    count = 1
    while result in taken:
        count += 1
        result = f"{base}_{count}"
    taken.add(result)
    return result


# -----------------------------------------------------------------------------
# Clock tree below the controller
# -----------------------------------------------------------------------------
# From the controller's output, buffers and inverters are followed to register
# clock pins. Clock gates end a branch, so every leaf found is ungated.
def tree(netlist, net):
    stages = {}
    leaves = []
    frontier = [(net, None)]
    while frontier:
        current, parent = frontier.pop()
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if master.startswith(TREE_CELLS) and pin == "A":
                if not netlist.pins(name).get("Y"):
                    continue
                stages[name] = parent
                frontier.append((netlist.pins(name)["Y"], name))
            elif master.startswith(REGISTERS) and pin == "CLK":
                stages[name] = parent
                leaves.append(name)
    return stages, leaves


def path_to(stages, leaf):
    path = [leaf]
    while stages[path[-1]] is not None:
        path.append(stages[path[-1]])
    return path[::-1]


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------
def pin_of(token):
    """(instance, pin) of an SDF pin, or (None, port) for a port."""
    split = None
    for index, char in enumerate(token):
        if char == "\\":
            continue
        if char == "/" and (index == 0 or token[index - 1] != "\\"):
            split = index
    if split is None:
        return None, plain(token)
    return plain(token[:split]), token[split + 1:]


def delay_value(text, field, scale):
    """Rise and fall delays in ns of one entry, from the triple field chosen.
    An empty value keeps the model's zero, as in Icarus."""
    result = []
    for group in re.findall(r"\(([^()]*)\)", text):
        if group and not re.fullmatch(r"[-\d.:]+", group):
            continue
        triple = group.split(":") if group else ["", "", ""]
        chosen = triple[field] if len(triple) == 3 else triple[0]
        result.append(float(chosen) * scale if chosen else 0.0)
    if len(result) == 1:
        result.append(result[0])
    return result


def in_ns(text, scale):
    """An SDF line with every delay value given in ns."""
    def convert(match):
        return "(" + ":".join(f"{float(v) * scale:.7f}" if v else "" for v in match.group(1).split(":")) + ")"
    return VALUE.sub(convert, text)


class Sdf:
    """Cell blocks and interconnects of the instances asked for."""

    def __init__(self, path, wanted):
        self.header = []
        self.cells = {}
        self.interconnects = []
        block = None
        with open(path) as handle:
            for line in handle:
                if line.startswith(" (CELL"):
                    block = []
                    continue
                if block is None:
                    if not self.cells and not self.interconnects and line.strip() not in ("", ")"):
                        self.header.append(line)
                    continue
                if line.startswith(" )"):
                    self.store(block)
                    block = None
                    continue
                block.append(line)
                stripped = line.strip()
                if stripped.startswith("(INSTANCE"):
                    instance = plain(stripped[len("(INSTANCE"):-1])
                    if instance and instance not in wanted:
                        block = None
        if not self.header or not self.header[0].startswith("(DELAYFILE") or not self.interconnects:
            raise SystemExit(f"error: {path} is not an SDF file with interconnects")
        scales = [TIMESCALE.match(line.strip()) for line in self.header]
        scales = [match for match in scales if match]
        if len(scales) != 1:
            raise SystemExit(f"error: {path} has no TIMESCALE")
        number, unit = scales[0].groups()
        self.scale = float(number or 1) * UNITS[unit]
        self.header = [line if not TIMESCALE.match(line.strip()) else " (TIMESCALE 1ns)\n" for line in self.header]

    def store(self, block):
        instance = next(line.strip() for line in block if line.strip().startswith("(INSTANCE"))
        name = plain(instance[len("(INSTANCE"):-1])
        if not name:
            for line in block:
                words = line.split()
                if words[:1] == ["(INTERCONNECT"]:
                    self.interconnects.append((pin_of(words[1]), pin_of(words[2]), " ".join(words[3:])[:-1]))
            return
        self.cells[name] = block

    def iopaths(self, name):
        """Unconditioned IOPATH entries, and arcs that only come with COND."""
        plain_arcs = {}
        conditioned = set()
        lines = self.cells.get(name, [])
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["(IOPATH"]:
                rest = line.split("(IOPATH", 1)[1]
                previous = lines[index - 1].strip() if index else ""
                if previous.startswith("(COND") or previous.startswith("(CONDELSE"):
                    conditioned.add(arc_key(rest))
                else:
                    plain_arcs[arc_key(rest)] = rest
        return plain_arcs, conditioned - set(plain_arcs)


def arc_key(rest):
    text = rest.strip()
    if text.startswith("("):
        edge_end = text.index(")") + 1
        source = text[1:edge_end - 1].split()[1]
        text = text[edge_end:].strip()
    else:
        source, text = text.split(None, 1)
    return source, text.split()[0]


# -----------------------------------------------------------------------------
# Cone
# -----------------------------------------------------------------------------
def cone(args):
    netlist = Netlist(args.netlist)
    prefix = args.controller + "."
    output_cell = prefix + "occ_clk_or"
    if output_cell not in netlist.instances:
        raise SystemExit(f"error: {output_cell} is not in {args.netlist}")
    output_net = netlist.pins(output_cell)["Y"]

    # controller cells and the tree below it
    seeds = [name for name in netlist.instances if name.startswith(prefix)]
    stages, leaves = tree(netlist, output_net)
    if not leaves:
        raise SystemExit(f"error: no ungated register below {output_net}")

    # the leaf with the latest clock at this corner
    sdf = Sdf(args.sdf, set(seeds) | set(stages) | closure_names(netlist, seeds))
    wire = {}
    for (source, sink, values) in sdf.interconnects:
        wire[(source, sink)] = delay_value(values, args.field, sdf.scale)
    arrival = {}
    for leaf in leaves:
        chain = [(stage, "A", "Y") for stage in path_to(stages, leaf)[:-1]]
        arrival[leaf] = chain_delay(netlist, sdf, wire, args.field, (output_cell, "Y"), chain, (leaf, "CLK"))
    leaf = max(leaves, key=lambda name: (arrival[name][0], name))
    path = path_to(stages, leaf)

    # functional clock from its port through the functional gate to the output
    gate = prefix + "occ_func_gate.u_icg"
    chain = [(gate, "CLK", "GCLK"), (output_cell, "A", "Y")]
    net = netlist.pins(gate)["CLK"]
    while net not in netlist.inputs:
        driver = netlist.drivers.get(net)
        if driver is None or not netlist.master(driver[0]).startswith(TREE_CELLS):
            raise SystemExit(f"error: the clock of {gate} does not come from a port through buffers")
        chain.insert(0, (driver[0], "A", "Y"))
        net = netlist.pins(driver[0])["A"]
    port = net
    insertion = chain_delay(netlist, sdf, wire, args.field, (None, port), chain[:-1], (output_cell, "A"))
    arcs, _ = sdf.iopaths(output_cell)
    cell = delay_value(arcs[("A", "Y")], args.field, sdf.scale)
    insertion = (insertion[0] + cell[0], insertion[1] + cell[1])

    # fanin closure, with the leaf register on its clock pin only
    keep = set(path) | set(seeds)
    stack = list(keep)
    while stack:
        name = stack.pop()
        for pin, net in netlist.pins(name).items():
            if pin in OUTPUT_PINS or not net or net.startswith(("1'b", "1'h")):
                continue
            if name == leaf and pin != "CLK":
                continue
            if net in netlist.drivers:
                driver = netlist.drivers[net][0]
                if driver not in keep:
                    keep.add(driver)
                    stack.append(driver)
            elif net not in netlist.inputs:
                raise SystemExit(f"error: {name} pin {pin} net {net} has no driver and is no input port")

    case = None
    if args.case:
        with open(args.case, "rb") as handle:
            case = tomllib.load(handle)
    write_cone(args, netlist, sdf, keep, leaf, output_cell, case)

    # report
    clock_cells = set(path) | {output_cell} | {n for n in keep if n.startswith(prefix + "occ_") and
                                               netlist.master(n).startswith("ICG")}
    missing, zeroed = [], []
    for name in sorted(keep):
        master = netlist.master(name)
        if master.startswith("TIE"):
            continue
        if name not in sdf.cells:
            missing.append(name)
            continue
        _, conditioned = sdf.iopaths(name)
        zeroed.extend((name, master, arc) for arc in sorted(conditioned))
    errors = [f"no SDF cell for {name}" for name in missing]
    errors += [f"clock cell {name} arc {arc[0]} to {arc[1]} has COND entries only"
               for name, _, arc in zeroed if name in clock_cells]
    rise, fall = arrival[leaf]
    with open(args.out_path, "w") as out:
        json.dump({"controller": args.controller, "output": output_cell, "leaf": leaf,
                   "leaf_master": netlist.master(leaf), "stages": len(path) - 1,
                   "rise_ps": round(rise * 1000, 3), "fall_ps": round(fall * 1000, 3),
                   "port": port, "port_rise_ps": round(insertion[0] * 1000, 3),
                   "port_fall_ps": round(insertion[1] * 1000, 3),
                   "cells": len(keep)}, out, indent=1)
    print(f"CONE {args.controller}: {len(keep)} of {len(netlist.instances)} cells, "
          f"{len(leaves)} ungated leaves below {output_net}")
    print(f"CONE leaf {leaf} ({netlist.master(leaf)}), {len(path) - 1} stages, "
          f"clock {rise * 1000:.1f} ps rise, {fall * 1000:.1f} ps fall after the controller output")
    print(f"CONE {port} to the controller output {insertion[0] * 1000:.1f} ps rise, "
          f"{insertion[1] * 1000:.1f} ps fall")
    masters = sorted({master for _, master, _ in zeroed})
    print(f"CONE {len(zeroed)} arcs on {len({n for n, _, _ in zeroed})} cells carry COND entries only "
          f"and simulate without delay: {' '.join(masters) if masters else 'none'}")
    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


def chain_delay(netlist, sdf, wire, field, driver, chain, sink):
    """Rise and fall delays in ns from driver through the chain's arcs to sink."""
    rise, fall = 0.0, 0.0
    for stage, input_pin, output_pin in chain + [(sink[0], sink[1], None)]:
        step = wire.get((driver, (stage, input_pin)))
        if step is None:
            raise SystemExit(f"error: no SDF interconnect from {driver} to {stage}/{input_pin}")
        rise, fall = rise + step[0], fall + step[1]
        if output_pin is None:
            break
        arcs, _ = sdf.iopaths(stage)
        if (input_pin, output_pin) not in arcs:
            raise SystemExit(f"error: no SDF arc {input_pin} to {output_pin} for {stage}")
        cell = delay_value(arcs[(input_pin, output_pin)], field, sdf.scale)
        if netlist.master(stage).startswith(INVERTING):
            rise, fall = fall + cell[0], rise + cell[1]
        else:
            rise, fall = rise + cell[0], fall + cell[1]
        driver = (stage, output_pin)
    return rise, fall


def closure_names(netlist, seeds):
    """Every instance in the fanin of the controller, for the SDF reader."""
    keep = set(seeds)
    stack = list(seeds)
    while stack:
        name = stack.pop()
        for pin, net in netlist.pins(name).items():
            if pin in OUTPUT_PINS or net not in netlist.drivers:
                continue
            driver = netlist.drivers[net][0]
            if driver not in keep:
                keep.add(driver)
                stack.append(driver)
    return keep


def write_cone(args, netlist, sdf, keep, leaf, output_cell, case):
    taken = set()
    names = {name: identifier(name, taken) for name in sorted(keep)}
    masters = {name: netlist.master(name) for name in keep}
    pin_map = {}
    target = None
    if case and case.get("kind") == "netlist":
        matches = [name for name in keep if name.endswith(case["instance"]) and name.startswith(args.controller)]
        if len(matches) != 1:
            raise SystemExit(f"error: case instance {case['instance']} matches {len(matches)} cells")
        target = matches[0]
        masters[target] = case["master"]
        pin_map = case["pins"]
        print(f"CASE {args.case}: {target} made a {case['master']}")

    # netlist
    nets = set()
    ports = set()
    lines = []
    for name in sorted(keep):
        connections = []
        for pin, net in netlist.pins(name).items():
            if name == leaf and pin != "CLK":
                net = "" if pin in OUTPUT_PINS else "1'b0"
            if name == target:
                if pin not in pin_map:
                    continue
                pin = pin_map[pin]
            if net in netlist.inputs:
                ports.add(net)
            elif net and not net.startswith("1'b"):
                nets.add(net)
            connections.append(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})")
        lines.append(f"  {masters[name]} {names[name]} ({', '.join(connections)});\n")
    with open(args.out_netlist, "w") as out:
        out.write("`timescale 1ns/1fs\n")
        out.write(f"module fde ({', '.join(sorted(ports))});\n")
        for port in sorted(ports):
            out.write(f"  input {port};\n")
        for net in sorted(nets):
            out.write(f"  wire {net}{' ' if net.startswith(chr(92)) else ''};\n")
        out.writelines(lines)
        out.write("endmodule\n")

    # delays, without timing checks, which Icarus does not run
    def sdf_pin(instance, pin):
        if instance is None:
            return pin
        if instance == target:
            pin = pin_map.get(pin, pin)
        return f"{names[instance]}/{pin}"

    widened = 0
    with open(args.out_sdf, "w") as out:
        out.writelines(sdf.header)
        out.write(" (CELL\n  (CELLTYPE \"fde\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n")
        for (source, sink, values) in sdf.interconnects:
            inside = all(instance is None and pin in ports or instance in keep for instance, pin in (source, sink))
            dropped = target is not None and any(instance == target and pin not in pin_map
                                                  for instance, pin in (source, sink))
            if inside and not dropped and not (sink[0] == leaf and sink[1] != "CLK"):
                out.write(f"    (INTERCONNECT {sdf_pin(*source)} {sdf_pin(*sink)} {in_ns(values, sdf.scale)})\n")
        out.write("   )\n  )\n )\n")
        for name in sorted(keep):
            if name not in sdf.cells:
                continue
            body = sdf.cells[name]
            out.write(" (CELL\n")
            skipping = False
            conditioned = False
            for line in body:
                stripped = line.strip()
                if stripped.startswith("(CELLTYPE"):
                    line = f"  (CELLTYPE \"{masters[name]}\")\n"
                elif stripped.startswith("(INSTANCE"):
                    line = f"  (INSTANCE {names[name]})\n"
                elif stripped.startswith("(TIMINGCHECK"):
                    skipping = True
                elif stripped.startswith(("(COND", "(CONDELSE")):
                    conditioned = True
                    continue
                if skipping:
                    if line.startswith("  )"):
                        skipping = False
                    continue
                if conditioned:
                    conditioned = False
                    continue
                line = in_ns(line, sdf.scale)
                if name == target and stripped.startswith("(IOPATH"):
                    words = stripped.split()
                    if words[1] not in pin_map or words[2] not in pin_map:
                        continue
                    line = line.replace(f" {words[1]} {words[2]} ", f" {pin_map[words[1]]} {pin_map[words[2]]} ")
                if case and case.get("kind") == "sdf" and name.endswith(case["instance"]) \
                        and stripped.startswith("(IOPATH") and stripped.split()[1:3] == case["arc"]:
                    line = widen(line, case["rise_ns"], case["fall_ns"])
                    widened += 1
                    print(f"CASE {args.case}: {name} arc {' '.join(case['arc'])} rise +{case['rise_ns']} ns, "
                          f"fall +{case['fall_ns']} ns")
                out.write(line)
            out.write(" )\n")
        out.write(")\n")
    if case and case.get("kind") == "sdf" and widened != 1:
        raise SystemExit(f"error: case arc {case['arc']} of {case['instance']} found {widened} times")

    with open(args.out_points, "w") as out:
        out.write(f"`define OCC_OUT  dut.{names[output_cell]}.Y\n")
        out.write(f"`define OCC_LEAF dut.{names[leaf]}.CLK\n")


def widen(line, rise, fall):
    """Add to the rise and fall delays of one IOPATH line."""
    values = iter((rise, fall))

    def shift(match):
        step = next(values, 0.0)
        return "(" + ":".join(f"{float(v) + step:.7f}" if v else "" for v in match.groups()) + ")"
    return TRIPLE.sub(shift, line)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit has RVT models only, so each is written again for LVT and SLVT. Two
# changes make them fit a timed Icarus run: the time precision goes from 10 ps
# to 1 fs, which keeps the SDF values whole, and the edge-sensitive ifnone
# paths of the set-reset flops, which Icarus rejects, are dropped. Their
# conditioned twins keep the arcs.
def cells(args):
    with open(args.out, "w") as out:
        for path in args.models:
            with open(path) as handle:
                text = handle.read()
            text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1fs")
            text = re.sub(r"\n\s*ifnone\s*\(\s*(posedge|negedge)[^;]*;", "", text)
            for flavor in FLAVORS:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cone_parser = commands.add_parser("cone")
    cone_parser.add_argument("netlist")
    cone_parser.add_argument("sdf")
    cone_parser.add_argument("--controller", required=True)
    cone_parser.add_argument("--field", type=int, choices=(0, 2), default=2,
                             help="SDF triple field that the simulation takes: 0 min, 2 max")
    cone_parser.add_argument("--case")
    cone_parser.add_argument("--out-netlist", required=True)
    cone_parser.add_argument("--out-sdf", required=True)
    cone_parser.add_argument("--out-points", required=True)
    cone_parser.add_argument("--out-path", required=True)

    cells_parser = commands.add_parser("cells")
    cells_parser.add_argument("models", nargs="+")
    cells_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"cone": cone, "cells": cells}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
