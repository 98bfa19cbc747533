# =============================================================================
# datasheet.py : generated tables of the integration datasheet
# =============================================================================
import argparse
import glob
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

BEGIN = re.compile(r"^\.\. begin generated (\w+)")
END = ".. end generated"


def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def wrap(lines):
    # Paragraphs are filled to 88 columns, and tables run from their first rule
    # to the next blank line.
    filled, in_table = [], False
    for line in lines:
        if line.startswith("="):
            in_table = True
        elif not line:
            in_table = False
        filled += [line] if in_table or not line else textwrap.wrap(line, 88, break_on_hyphens=False)
    return filled


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"DATASHEET missing {path}")
    with open(path) as handle:
        return json.load(handle)


def ps(value, digits=1):
    return "\\-" if value is None else f"{value:.{digits}f}"


# -----------------------------------------------------------------------------
# Sections
# -----------------------------------------------------------------------------
def status(context):
    report = context["signoff"]
    rows = []
    for name, check in report["checks"].items():
        for item in check.get("items", []):
            if item["status"] == "pass":
                continue
            text = re.sub(r"\s*\[open:.*$", "", item["text"])
            text = re.sub(r" \(at least 0\)|, worst .*$|;.*$", "", text)
            text = re.sub(r"(\d+) in \S+: ", r"\1: ", text)
            text = re.sub(r"(-?\d+\.\d+) ns\b", lambda value: f"{1000 * float(value.group(1)):.1f} ps", text)
            if item["name"] == "pending/*" and text.startswith("nothing fails under the pending row"):
                text = "every item within its limit (stale pending row)"
            rows.append([name, check["status"], item["name"], text.split(", ")[0][:90]])
    kind = "release run" if report.get("release") else "sign-off run"
    lines = [f"The {kind} of the sign-off command on run {context['run']} judged the database that these "
             f"views were written from and gave SIGNOFF {report['verdict']}."]
    if not rows:
        passed = sum(1 for check in report["checks"].values() if check["status"] == "pass")
        skipped = sorted(name for name, check in report["checks"].items() if check["status"] == "n/a")
        return lines[:1] + ["", f"Every item of its {passed} checks passed. Not applicable: {', '.join(skipped)}."]
    lines[0] += " The items that did not pass are listed below."
    return lines + [""] + table(["Check", "Result", "Item", "Figure"], rows)


def outline(context):
    database = context["database"]
    width, height = database["die_um"]
    core = database["core_um"]
    lines = [f"The outline of run {context['run']} is given below.", ""]
    lines += table(["Item", "Value"], [
        ["Die", f"{width:.3f} x {height:.3f} um, origin at (0, 0)"],
        ["Core", f"({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um"],
        ["Orientation", "R0, as drawn in the LEF"],
    ])
    lines += ["", f"The SRAMs of run {context['run']} stand on the south edge as listed below (lower left corner).", ""]
    rows = [[sram["instance"], sram["macro"], f"{sram['x_um']:.3f}", f"{sram['width_um']:.2f} x {sram['height_um']:.2f}",
             sram["orient"], " ".join(sram["clocks"])] for sram in database["srams"]]
    return lines + table(["Instance", "Macro", "x (um)", "Size (um)", "Orient", "Clock"], rows)


def pin_groups(pins):
    # Consecutive bits of a bus at one pitch share a row.
    groups = {}
    for pin in pins:
        match = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault(base, []).append((bit, pin))
    rows = []
    for base, members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        pin = members[0][1]
        along = "y_um" if pin["side"] in ("west", "east") else "x_um"
        positions = [member[1][along] for member in members]
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        name = base if members[0][0] is None else f"{base}[{members[-1][0]}:{members[0][0]}]"
        if len(members) == 1:
            where = f"{positions[0]:.3f}"
        elif len(steps) == 1:
            where = f"{positions[0]:.3f} to {positions[-1]:.3f}, step {steps.pop():.3f}"
        else:
            where = f"{min(positions):.3f} to {max(positions):.3f}, not evenly spaced"
        rows.append((pin["side"], min(positions), [name, pin["direction"].lower(), pin["layer"],
                                                   "y" if along == "y_um" else "x", where]))
    return rows


def pins(context):
    lef = context["lef"]
    signals = [pin for pin in lef["pins"] if pin["use"] == "SIGNAL"]
    sizes = {}
    for pin in signals:
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        along, depth = (y2 - y1, x2 - x1) if pin["side"] in ("west", "east") else (x2 - x1, y2 - y1)
        sizes.setdefault((round(along, 3), round(depth, 3)), set()).add(layer)
    shapes = " and ".join(f"{' and '.join(sorted(layers))} pins are {along:.3f} um wide and reach {depth:.3f} um "
                          "into the die" for (along, depth), layers in sorted(sizes.items()))
    lines = [f"The signal pins of run {context['run']} are listed below by edge, south to north on the west and "
             f"east edges and west to east on the north edge. Each position is the centre of the pin along its "
             f"edge, and a bus runs from bit 0. The {shapes}.", ""]
    rows = sorted(pin_groups(signals), key=lambda row: ({"west": 0, "north": 1, "east": 2}.get(row[0], 3), row[1]))
    lines += table(["Edge", "Port", "Dir", "Layer", "Axis", "Position (um)"],
                   [[side] + row for side, _, row in rows])
    return lines


def supply(context):
    database = context["database"]
    rows = []
    for name, rail in sorted(database["supplies"].items()):
        rows.append([name, " ".join(rail["layers"]), str(rail["straps"]), f"{rail['width_um']:.2f}",
                     f"{rail['pitch_um']:.2f}" if rail["pitch_um"] else "uneven",
                     f"{rail['first_um']:.2f} to {rail['last_um']:.2f}"])
    lines = [f"The supply pins of run {context['run']} are the full-height M9 straps listed below (x of the "
             f"left edge of each strap).", ""]
    lines += table(["Rail", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)"], rows)

    sources = context["config"]["power"]["sources"]
    lines += ["", "The static IR analysis feeds each rail at the points listed below, three M8 crossings under "
              "each assumed bump, in two rows of bumps.", ""]
    rows = []
    for rail, points in sorted(sources.items()):
        by_row = {}
        for layer, x, y in points:
            by_row.setdefault(x, []).append(y)
        bumps = sorted(by_row.items())
        for half in (lambda y: y < database["die_um"][1] / 2, lambda y: y >= database["die_um"][1] / 2):
            chosen = [(x, ys) for x, ys in bumps if half(ys[0])]
            if not chosen:
                continue
            xs = [x for x, _ in chosen]
            ys = sorted(chosen[0][1])
            pitch = round(xs[1] - xs[0], 2) if len(xs) > 1 else None
            rows.append([rail, str(len(chosen)), f"{xs[0]:.2f} to {xs[-1]:.2f}, step {pitch:.2f}",
                         ", ".join(f"{y:.2f}" for y in ys)])
    lines += table(["Rail", "Bumps", "Bump x (um)", "Feed points y (um)"], rows)

    report = context["signoff"]
    ir = report["checks"].get("ir", {})
    rows, spare = [], []
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)", item["name"])
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match and found:
            share, limit, drop, where, x, y = found.groups()
            rows.append([match.group(1), f"{drop}", f"{float(share):.2f}", f"{float(limit):.0f}",
                         f"{100 * float(share) / float(limit):.0f}", f"{where} ({x}, {y})"])
            spare.append((match.group(1), float(limit) - float(share),
                          float(drop) / float(share) * (float(limit) - float(share))))
    figures = report["figures"]
    lines += ["", f"Sign-off's static analysis of run {context['run']} gave the drops below at SS (0.63 V), with "
              f"{figures['power_mw']:.1f} mW on the workload, of which the SRAMs drew "
              f"{figures['macro_power_mw']:.1f} mW.", ""]
    lines += table(["Rail", "Worst drop (mV)", "Drop (%)", "Limit (%)", "Limit used (%)", "Worst point (um)"], rows)
    if not rows:
        sys.exit("DATASHEET no drop figures in the sign-off output")
    left = [f"{share:.2f} % ({millivolts:.1f} mV) on {rail}" for rail, share, millivolts in spare]
    lines += ["", f"The block leaves {' and '.join(left)} of the limit to the levels above it (run {context['run']})."]
    return lines


def clocks(context):
    entries = []
    for path in sorted(glob.glob(os.path.join(context["clock_figures"], "*.log"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"CLOCK (\w+)\s+(\w+)\s+(\S+)\s+(\d+) registers\s+skew\s+([\d.]+) ps"
                                 r"(?:\s+insertion\s+([\d.]+) ps)?", line)
                if match:
                    entries.append(match.groups())
    if not entries:
        sys.exit(f"DATASHEET no clock figures in {context['clock_figures']}")
    roots = {"u_core_ctrl": "core_clk", "u_adc_ctrl": "adc_clk", "u_ring_mux": "ring_clk"}
    rows = []
    for root in roots:
        for corner in ("ss", "ff"):
            chosen = [entry for entry in entries if entry[2] == root and entry[1] == corner]
            if not chosen:
                continue
            by_mode = {entry[0]: entry for entry in chosen}
            skews = {entry[4] for entry in chosen}
            insertion = ", ".join(f"{by_mode[mode][5]}" if by_mode.get(mode) and by_mode[mode][5] else "\\-"
                                  for mode in ("func", "shift", "capture"))
            rows.append([roots[root], root, corner.upper(), chosen[0][3], "/".join(sorted(skews)), insertion])
    lines = [f"The skew and insertion delay of run {context['run']} are listed below, one row for each clock "
             "root and corner. Insertion counts from the clock pin of the gate that passes the mode's clock in "
             "the controller to the latest register, and the skew is the same in every mode. The ring clock "
             "select is not judged.", ""]
    lines += table(["Clock", "Root", "Corner", "Registers", "Skew (ps)", "Insertion (ps), func, shift, capture"], rows)

    rows = []
    for corner in ("ss", "tt", "ff"):
        for clock, latency in context["latency"].get(corner, {}).items():
            rows.append([clock, corner.upper(), ps(latency.get("min_clock_tree_path")),
                         ps(latency.get("max_clock_tree_path"))])
    lines += ["", f"The functional timing models of run {context['run']} give the latency from each clock pin "
              "to its earliest and latest register below (rising edge, extracted parasitics, no derate).", ""]
    lines += table(["Clock pin", "Corner", "Earliest (ps)", "Latest (ps)"], rows)
    return lines


def budgets(context):
    merged = {}
    for mode in ("func", "capture", "shift"):
        result = context["sdc"].get(mode)
        if not result:
            continue
        for group, entry in sorted(result["budgets"].items()):
            arrivals = entry.get("arrival_ps", {})
            mean = lambda corner: ps(sum(arrivals[corner]) / 2) if corner in arrivals else "\\-"
            key = (mode, entry["direction"], entry["clock"], ps(entry["max_ps"], 0), ps(entry["min_ps"], 0),
                   mean("ss"), mean("ff"))
            merged.setdefault(key, []).append(group)
    count = {}
    for mode, direction, *_ in merged:
        count[(mode, direction)] = count.get((mode, direction), 0) + 1
    rows = [[f"every {direction}" if count[(mode, direction)] == 1 and len(groups) > 4 else ", ".join(groups),
             mode, direction[:3].rstrip("p"), clock, largest, smallest, ss, ff]
            for (mode, direction, clock, largest, smallest, ss, ff), groups in merged.items()]
    lines = [f"The port budgets below are those of the written constraints of run {context['run']}. Each counts "
             "from the clock's arrival at one register near the middle of the port registers' arrivals (the "
             "reference pin of the SDC), given at SS and FF as the mean of its early and late arrival. The "
             "arrival counts from the ideal edge ahead of the BUFx4 driving cell that the constraints put on "
             "every input, the clock pins included.", ""]
    lines += table(["Ports", "Mode", "Dir", "Clock", "Max (ps)", "Min (ps)", "Arrival SS (ps)", "Arrival FF (ps)"],
                   rows)
    return lines


def port_timing(context):
    inputs, outputs = [], []
    for corner in ("ss", "tt", "ff"):
        result = context["lib"].get(corner)
        if not result:
            continue
        for group, row in result["groups"].items():
            if row["direction"] == "input":
                inputs.append([group, row["clock"], corner.upper(), ps(row["setup_ps"][0]), ps(row["setup_ps"][1]),
                               ps(row["hold_ps"][0]), ps(row["hold_ps"][1])])
            else:
                high, low = row["clock_to_output_max_ps"], row["clock_to_output_min_ps"]
                outputs.append([group, row["clock"], corner.upper(), ps(high[0]), ps(high[1]), ps(low[0]),
                                ps(low[1])])
    load = next(iter(context["lib"].values()))["load_ff"]
    lines = [f"The inputs of run {context['run']} need the setup and hold times below, each the worst bit of its "
             "port.", ""]
    lines += table(["Port", "Clock", "Corner", "Setup, block (ps)", "Setup, model (ps)", "Hold, block (ps)",
                    "Hold, model (ps)"], inputs)
    lines += ["", f"The outputs of run {context['run']} change within the clock-to-output delays below at "
              f"{load:g} fF, the latest and the earliest bit of each port.", ""]
    lines += table(["Port", "Clock", "Corner", "Latest, block (ps)", "Latest, model (ps)", "Earliest, block (ps)",
                    "Earliest, model (ps)"], outputs)
    return lines


def chains(context):
    database = context["database"]
    rows = []
    for chain in database["chains"]:
        rows.append([str(chain["chain"]), f"scan_in[{chain['chain']}]", chain["scan_out"], str(chain["length"]),
                     " ".join(chain["domains"]), str(len(chain["lockups"])), "yes" if chain["inverted"] else "no"])
    total = sum(chain["length"] for chain in database["chains"])
    lengths = [chain["length"] for chain in database["chains"]]
    lines = [f"The chains of run {context['run']} are listed below ({total:,} scan flops, lengths {min(lengths):,} to "
             f"{max(lengths):,}). A chain marked inverted returns the complement of what was shifted in.", ""]
    lines += table(["Chain", "Input", "Output", "Flops", "Clocks, in order", "Lockups", "Inverted"], rows)
    latches = [(chain["chain"], lockup) for chain in database["chains"] for lockup in chain["lockups"]]
    lines += ["", f"The lockup latches of run {context['run']} are listed below.", ""]
    lines += table(["Latch", "Chain", "Clocked by", "After", "Before, clocked by"],
                   [[lockup["name"], str(chain), lockup["clock"], lockup["after"],
                     f"{lockup['before']} ({lockup.get('to_clock')})"] for chain, lockup in latches])
    return lines


def sram_power(context):
    database = context["database"]
    power = context["instances"]
    energies = context["macro_energy"]
    frequency = {"core_clk": 1 / 0.8889, "adc_clk": 1 / 1.1364}
    rows = []
    for sram in database["srams"]:
        name = sram["instance"]
        measured = power.get(name + ".u_macro")
        energy = energies[sram["macro"]]
        clock = sram["clocks"][0]
        ir = 3.0 if sram["macro"].split("_")[-1].startswith("256") else 1.0
        full = energy["cycle_pj"] * frequency.get(clock, 0) + energy["leakage_uw"] / 1000
        rows.append([name.split(".")[-1], sram["macro"], clock, ps(measured, 2) if measured is not None else "\\-",
                     f"{energy['cycle_pj']:.2f}", f"{energy['bit_pj']:.3f}", f"{energy['leakage_uw']:.1f}",
                     f"{full:.2f}", f"{ir:.0f}"])
    lines = [f"The SRAM figures are listed below. Sign-off's power of run {context['run']} is each instance's on "
             "the workload at SS. The energies and leakage are those of the macro's Liberty view, whose clock "
             "energy has no read or write condition, so a read and a write cost the same clock energy and a "
             "write adds the toggle energy of each data bit that changes. Clocked every cycle, a macro draws the "
             "power in the Full column. The IR column is the specification's figure for the IR analysis.", ""]
    lines += table(["Instance", "Macro", "Clock", "Sign-off (mW)", "Clock energy per cycle (pJ)",
                    "Data bit toggle (pJ)", "Leakage (uW)", "Full (mW)", "IR (mW)"], rows)
    return lines


def readback(context):
    rows = []
    for mode in ("func", "shift", "capture"):
        result = context["sdc"].get(mode)
        if not result:
            rows.append([mode, "not run", "", "", "", ""])
            continue
        for key, label in (("setup_ss", "setup, SS"), ("hold_ff", "hold, FF")):
            check = result["checks"].get(key)
            if check:
                rows.append([mode, label, ps(check["flow"], 3), ps(check["readback"], 3),
                             str(len(check["groups"])), str(check["unconstrained"])])
    lines = [f"Each mode's written constraints, read into a fresh OpenSTA with the netlist and SPEF of run "
             f"{context['run']}, gave the worst slacks below against the flow's own session.", ""]
    lines += table(["Mode", "Check", "Flow (ps)", "Read-back (ps)", "Path groups", "Unconstrained endpoints"], rows)

    rows = []
    for corner in ("ss", "tt", "ff"):
        result = context["lib"].get(corner)
        if not result:
            rows.append([corner.upper(), "not run", "", "", "", "", ""])
            continue
        gains = {}
        for row in result["groups"].values():
            for check in ("setup", "hold"):
                gains.setdefault((row["direction"], check), []).append(row[f"{check}_slack_gain_ps"])
        rows.append([corner.upper(), str(len(result["ports"])), ps(result["largest_difference_ps"], 2)] +
                    [ps(max(gains[key])) if key in gains else "\\-" for key in
                     (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))])
    lines += ["", f"Each corner's timing model of run {context['run']}, read into OpenSTA in a wrapper, reproduced "
              "the block timed without derates within the figure of the third column at every port. Against the "
              "block's own derated analysis the model gains the slack in the other columns, the most at any "
              "port of each kind, which is the difference to allow for.", ""]
    lines += table(["Corner", "Ports", "Without derates (ps)", "Input setup (ps)", "Input hold (ps)",
                    "Output setup (ps)", "Output hold (ps)"], rows)

    failed = [(name, result["failures"]) for name, result in
              [(f"constraints of {mode}", result) for mode, result in context["sdc"].items()] +
              [(f"model of {corner.upper()}", result) for corner, result in context["lib"].items()] +
              [("abstract", context["lef"])] if result.get("failures")]
    for name, found in failed:
        lines += ["", f"The read-back of the {name} failed on {len(found)} items, the first: {found[0]}"]

    lef = context["lef"]
    covered = ", ".join(f"{layer} {100 * share:.0f} %" for layer, share in lef["coverage"].items()
                        if layer.startswith("M"))
    lines += ["", f"The abstract of run {context['run']} read back as below.", ""]
    lines += table(["Item", "Result"], [
        ["Size", f"{lef['size_um'][0]:.3f} x {lef['size_um'][1]:.3f} um, die {lef['die_um'][0]:.3f} x "
                 f"{lef['die_um'][1]:.3f} um"],
        ["Pins", f"{len(lef['pins'])}, every shape as in the database" if not lef["failures"]
         else f"{len(lef['failures'])} differences"],
        ["Obstructions", covered],
    ])
    return lines


SECTIONS = {"status": status, "outline": outline, "pins": pins, "supply": supply, "clocks": clocks,
            "budgets": budgets, "porttiming": port_timing, "chains": chains, "srams": sram_power,
            "readback": readback}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def clock_latency(path):
    latency = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        for kind, values in re.findall(r"timing_type : (\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*"
                                       r'values\("([-\d.]+)"\)', match.group(2)):
            latency.setdefault(match.group(1), {})[kind] = float(values)
    return latency


def macro_energy(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"library\s*\(\s*(\w+)\s*\)", text).group(1)
    clock_energy = 0.0
    for pin in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        if re.search(r"clock\s*:\s*true", pin.group(2)):
            for kind in ("rise_power", "fall_power"):
                found = re.search(kind + r"\([^)]*\)\s*\{[^}]*?values\s*\(\"([\d.]+)", pin.group(2))
                clock_energy += float(found.group(1)) if found else 0.0
    data = re.search(r"bus\((?:wd_in|wdata_in)\).*?rise_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([\d.]+)", text, re.S)
    leakage = float(re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M).group(1))
    return name, {"cycle_pj": clock_energy, "bit_pj": float(data.group(1)) if data else 0.0, "leakage_uw": leakage}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--clock-figures", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    report = load(os.path.join(args.signoff, "report.json"))
    digest = hashlib.sha256()
    with open(args.db, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    judged = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")), None)
    if judged != digest.hexdigest():
        sys.exit(f"DATASHEET {args.db} is not the database that {args.signoff} judged")

    instances = {}
    with open(os.path.join(args.signoff, "power", "instances.tsv")) as handle:
        next(handle)
        for line in handle:
            words = line.split("\t")
            instances[words[0]] = float(words[5]) * 1000
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    context = {
        "run": args.run,
        "signoff": report,
        "config": config,
        "instances": instances,
        "database": load(args.figures),
        "lef": load(os.path.join(args.readback, "lef.json")),
        "sdc": {mode: load(os.path.join(args.readback, f"sdc_{mode}.json")) for mode in ("func", "shift", "capture")},
        "lib": {corner: load(os.path.join(args.readback, f"lib_{corner}.json")) for corner in ("ss", "tt", "ff")},
        "latency": {corner: clock_latency(os.path.join(args.views, f"fde_{corner}.lib")) for corner in ("ss", "tt", "ff")},
        "clock_figures": args.clock_figures,
        "macro_energy": dict(macro_energy(path) for path in os.environ["MACRO_LIBS"].split()),
    }

    with open(args.doc) as handle:
        lines = handle.read().splitlines()
    result, index, done = [], 0, []
    while index < len(lines):
        line = lines[index]
        result.append(line)
        match = BEGIN.match(line)
        index += 1
        if not match:
            continue
        name = match.group(1)
        if name not in SECTIONS:
            sys.exit(f"DATASHEET unknown section {name}")
        while index < len(lines) and not lines[index].startswith(END):
            index += 1
        if index == len(lines):
            sys.exit(f"DATASHEET section {name} has no end")
        result += [""] + wrap(SECTIONS[name](context)) + [""]
        done.append(name)
    missing = sorted(set(SECTIONS) - set(done))
    if missing:
        sys.exit(f"DATASHEET sections missing from {args.doc}: {', '.join(missing)}")
    with open(args.doc, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"DATASHEET {len(done)} sections of {args.doc} written from run {args.run}")


if __name__ == "__main__":
    main()
