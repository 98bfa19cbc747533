# =============================================================================
# check_views.py : hand-off views read back and compared
# =============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = os.environ.get("TOP", "fde")

# Slack may differ by this much between the block's analysis and a view's (ps)
TOLERANCE = 1.0

# Ports of the functional timing model, by the clock at their pins
MODEL_PORTS = [
    ("adc_clk", "adc_data* adc_valid adc_detect"),
    ("core_clk", "eq_*"),
    ("ring_clk", "ring_in_* ring_out_*"),
]

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish(name, figures, out):
    figures["failures"] = failures
    with open(os.path.join(out, f"{name}.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
    if failures:
        print(f"VIEWS {name}: {len(failures)} failures")
        sys.exit(1)
    print(f"VIEWS {name}: pass")


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        fail(f"missing file {path}")
    if missing:
        sys.exit(1)


def libraries(corner):
    names = os.environ.get(f"LIBS_{corner.upper()}", "").split() + os.environ.get("MACRO_LIBS", "").split()
    if not names:
        fail(f"no Liberty files named for corner {corner} (LIBS_{corner.upper()}, MACRO_LIBS)")
        sys.exit(1)
    return names


def run(command, env, log_path):
    merged = dict(os.environ)
    merged.update(env)
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=merged, stdout=log, stderr=subprocess.STDOUT, text=True)
    with open(log_path) as log:
        return result.returncode, log.read()


def sta(script, env, log_path):
    tool = shutil.which("sta")
    if tool:
        command = [tool, "-no_init", "-no_splash", "-exit", script]
    else:
        command = [shutil.which("openroad") or "openroad", "-no_init", "-exit", script]
    return run(command, env, log_path)


def number(text):
    if text in ("INF", "inf", "1e+30") or text.lstrip("-").upper() == "INF":
        return None
    value = float(text)
    return None if abs(value) > 1e20 else value


# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------
def load_case(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def corrupt_text(source, target, find, replace):
    with open(source) as handle:
        text = handle.read()
    if find not in text:
        fail(f"case text {find!r} not found in {source}")
        sys.exit(1)
    with open(target, "w") as handle:
        handle.write(text.replace(find, replace, 1))


def shift_lib_arc(source, target, pin, timing_type, add):
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"case pin {pin} not in {source}")
        sys.exit(1)
    group = re.compile(r"timing_type : %s;(.*?)\n      \}" % timing_type, re.S)
    match = group.search(text, start)
    if not match:
        fail(f"case arc {timing_type} of {pin} not in {source}")
        sys.exit(1)
    body = re.sub(r'values\("([-\d.]+)"\)', lambda value: 'values("%.5f")' % (float(value.group(1)) + add),
                  match.group(1))
    with open(target, "w") as handle:
        handle.write(text[:match.start(1)] + body + text[match.end(1):])


# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------
def parse_timing(text):
    sections = {}
    unconstrained = 0
    current = None
    group = None
    for line in text.splitlines():
        header = re.match(r"REPORT (setup|hold) (\w+)", line)
        if header:
            current = sections.setdefault((header.group(1), header.group(2)), {})
            continue
        title = re.match(r"(max_delay/setup|min_delay/hold) group (.+)$", line)
        if title:
            group = title.group(2).strip()
            continue
        row = re.search(r"\s(-?[\d.]+|INF)\s+\((MET|VIOLATED)\)\s*$", line)
        if row and group is not None and current is not None:
            current[group] = number(row.group(1))
            group = None
            continue
        count = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?", line)
        if count:
            unconstrained = int(count.group(1))
    return sections, unconstrained


def session_warnings(log):
    warnings = []
    active = False
    for line in log.splitlines():
        if line.startswith("READBACK step"):
            active = line.split()[2] not in ("libraries", "done")
            continue
        if active and re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
            warnings.append(line.strip())
    return warnings


# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------
def port_budgets(sdc):
    # Port delays by port group: clock, largest and smallest delay, and the
    # register whose clock arrival they count from
    budgets = {}
    pattern = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$")
    with open(sdc) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            command, value, options, port = match.groups()
            group = re.sub(r"\[\d+\]$", "", port)
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
            entry = budgets.setdefault(group, {"direction": "input" if command == "set_input_delay" else "output",
                                               "clock": clock.group(1) if clock else None, "bits": set(),
                                               "max_ps": None, "min_ps": None,
                                               "reference": reference.group(1) if reference else None})
            entry["bits"].add(port)
            side = "max_ps" if "-max" in options.split() else "min_ps"
            entry[side] = float(value) if entry[side] is None else max(entry[side], float(value))
    for entry in budgets.values():
        entry["bits"] = len(entry["bits"])
    return budgets


def check_sdc(args):
    out = os.path.join(args.out, "cases", os.path.basename(args.case)[:-5]) if args.case else args.out
    os.makedirs(out, exist_ok=True)
    mode = args.mode
    sdc = os.path.join(args.views, f"{TOP}_{mode}.sdc")
    netlist = os.path.join(args.views, f"{TOP}.v")
    flow_report = os.path.join(args.reports, f"{mode}.timing")
    spefs = {corner: os.path.join(args.views, f"{TOP}_{corner}.spef") for corner in ("ss", "ff")}
    require([sdc, netlist, flow_report] + list(spefs.values()))

    if args.case:
        case = load_case(args.case)
        target = os.path.join(out, os.path.basename(sdc))
        corrupt_text(sdc, target, case["find"], case["replace"])
        sdc = target

    # The file must stand alone: no source command and no path into a folder.
    with open(sdc) as handle:
        for number_line, line in enumerate(handle, 1):
            if re.match(r"\s*source\s", line) or re.search(r"(^|[\s{\"\[])/[A-Za-z]", line):
                fail(f"sdc {mode}: line {number_line} refers to a file: {line.strip()[:120]}")
    if failures:
        sys.exit(1)

    with open(flow_report) as handle:
        block, block_unconstrained = parse_timing(handle.read())
    budgets = port_budgets(sdc)
    references = sorted({entry["reference"] for entry in budgets.values() if entry["reference"]})

    figures = {"mode": mode, "sdc": sdc, "checks": {}}
    for check, corner in (("setup", "ss"), ("hold", "ff")):
        report = os.path.join(out, f"sdc_{mode}_{corner}.timing")
        log_path = os.path.join(out, f"sdc_{mode}_{corner}.log")
        env = {
            "READ_LIBS": " ".join(libraries(corner)),
            "READ_NETLIST": netlist,
            "READ_TOP": TOP,
            "READ_SPEF": spefs[corner],
            "READ_SDC": sdc,
            "READ_CHECK": check,
            "READ_CORNER": corner,
            "OUT_REPORT": report,
            "READ_REFERENCES": " ".join("{%s}" % pin for pin in references),
        }
        if os.environ.get("READ_KIT_AS_SHIPPED"):
            env["READ_KIT_AS_SHIPPED"] = os.environ["READ_KIT_AS_SHIPPED"]
        status, log = sta(os.path.join(HERE, "readback_sdc.tcl"), env, log_path)
        name = f"sdc {mode} {corner}"
        if status != 0 or "READBACK step done" not in log:
            fail(f"{name}: OpenSTA stopped (exit {status}), see {log_path}")
            continue
        for warning in session_warnings(log):
            reason = "unmatched object" if re.search(r"not found|no match|unknown", warning, re.I) else "warning"
            fail(f"{name}: {reason}: {warning[:160]}")

        for line in log.splitlines():
            words = line.split()
            if line.startswith("REFERENCE ") and len(words) == 4:
                for entry in budgets.values():
                    if entry["reference"] == words[1]:
                        entry.setdefault("arrival_ps", {})[corner] = [float(words[2]), float(words[3])]
        with open(report) as handle:
            readback, unconstrained = parse_timing(handle.read())
        ours = readback.get((check, corner), {})
        theirs = block.get((check, corner))
        if theirs is None:
            fail(f"{name}: the flow's report {flow_report} has no {check} section at {corner}")
            continue
        if not ours:
            fail(f"{name}: no path group was timed")
            continue
        rows = []
        for group in sorted(set(ours) | set(theirs)):
            mine, flow = ours.get(group), theirs.get(group)
            if group not in ours or group not in theirs:
                fail(f"{name}: path group {group} timed only in the {'flow' if group in theirs else 'read-back'}")
                continue
            difference = None if mine is None or flow is None else mine - flow
            if (mine is None) != (flow is None) or (difference is not None and abs(difference) > TOLERANCE):
                fail(f"{name}: {check} slack of group {group} {mine} ps against the flow's {flow} ps")
            rows.append({"group": group, "flow": flow, "readback": mine})
            print(f"  {name} {check:5} {group:12} flow {flow!s:>10}  read-back {mine!s:>10}")
        worst_flow = min(value for value in theirs.values() if value is not None)
        worst_mine = min(value for value in ours.values() if value is not None)
        if abs(worst_flow - worst_mine) > TOLERANCE:
            fail(f"{name}: worst {check} slack {worst_mine:.3f} ps against the flow's {worst_flow:.3f} ps")
        if unconstrained != block_unconstrained:
            fail(f"{name}: {unconstrained} unconstrained endpoints against the flow's {block_unconstrained}")
        print(f"VIEWS {name}: worst {check} {worst_mine:.3f} ps, flow {worst_flow:.3f} ps, "
              f"{unconstrained} unconstrained endpoints (flow {block_unconstrained})")
        figures["checks"][f"{check}_{corner}"] = {"flow": worst_flow, "readback": worst_mine, "groups": rows,
                                                  "unconstrained": unconstrained}
    figures["budgets"] = budgets
    finish(f"sdc_{mode}", figures, out)


# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------
def netlist_ports(netlist):
    ports = []
    started = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{TOP}\b", line):
                started = True
                continue
            if not started:
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?);", line)
            if declaration:
                ports.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
            elif ports and re.match(r"\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    return ports


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {TOP} u_block (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def port_slacks(log):
    clocks, ports = {}, {}
    for line in log.splitlines():
        words = line.split()
        if line.startswith("CLOCK "):
            clocks[words[1]] = float(words[2])
        elif line.startswith("PORT ") and len(words) == 9:
            ports.setdefault(words[1], {})[words[2]] = {"direction": words[3], "clock": words[4],
                                                       "values": [number(word) for word in words[5:9]]}
    return clocks, ports


def check_lib(args):
    out = os.path.join(args.out, "cases", os.path.basename(args.case)[:-5]) if args.case else args.out
    os.makedirs(out, exist_ok=True)
    corner = args.corner
    model = os.path.join(args.views, f"{TOP}_{corner}.lib")
    sdc = os.path.join(args.views, f"{TOP}_func.sdc")
    netlist = os.path.join(args.views, f"{TOP}.v")
    spef = os.path.join(args.views, f"{TOP}_{corner}.spef")
    require([model, sdc, netlist, spef])

    if args.case:
        case = load_case(args.case)
        target = os.path.join(out, os.path.basename(model))
        shift_lib_arc(model, target, case["pin"], case["timing_type"], case["add_ps"])
        model = target

    with open(sdc) as handle:
        loads = re.findall(r"set_load\s+(?:-pin_load\s+)?([\d.]+)", handle.read())
    if not loads or len(set(loads)) != 1:
        fail(f"lib {corner}: the functional SDC gives no single output load ({sorted(set(loads))})")
        sys.exit(1)
    load = loads[0]
    port_list = " ".join(f"{clock} {{{patterns}}}" for clock, patterns in MODEL_PORTS)
    script = os.path.join(HERE, "readback_ports.tcl")

    # block at this corner, its own constraints
    log_path = os.path.join(out, f"lib_{corner}_block.log")
    status, log = sta(script, {
        "READ_STEP": "block", "READ_LIBS": " ".join(libraries(corner)), "READ_NETLIST": netlist,
        "READ_TOP": TOP, "READ_SPEF": spef, "READ_SDC": sdc, "READ_LOAD": load, "READ_PORTS": port_list,
    }, log_path)
    clocks, block = port_slacks(log)
    if status != 0 or not block.get("derated") or not block.get("underated"):
        fail(f"lib {corner}: the block's session stopped (exit {status}), see {log_path}")
        sys.exit(1)

    # the model in a wrapper with the same clocks
    wrapper = os.path.join(out, f"{TOP}_top.v")
    ports = netlist_ports(netlist)
    if not ports:
        fail(f"lib {corner}: no port declarations found in {netlist}")
        sys.exit(1)
    write_wrapper(ports, wrapper)
    clock_list = " ".join(f"{name} {clocks[name]}" for name, _ in MODEL_PORTS if name in clocks)
    log_path = os.path.join(out, f"lib_{corner}_model.log")
    status, log = sta(script, {
        "READ_STEP": "model", "READ_MODEL": model, "READ_WRAPPER": wrapper, "READ_TOP": f"{TOP}_top",
        "READ_CLOCKS": clock_list, "READ_LOAD": load, "READ_PORTS": port_list,
    }, log_path)
    _, modelled = port_slacks(log)
    modelled = modelled.get("model", {})
    if status != 0 or not modelled:
        fail(f"lib {corner}: the model's session stopped (exit {status}), see {log_path}")
        sys.exit(1)
    for line in log.splitlines():
        if re.match(r"(Warning|Error)", line):
            fail(f"lib {corner}: model session: {line.strip()[:160]}")

    # The model must reproduce the block timed as write_timing_model times it,
    # without derates. Its output arcs carry the late delay only, so its
    # output hold slack must equal the block's late arrival.
    figures = {"corner": corner, "load_ff": float(load), "clocks": clocks, "ports": {}}
    largest = 0.0
    for name, entry in sorted(block["underated"].items()):
        if name not in modelled:
            fail(f"lib {corner} {name}: not a port of the model")
            continue
        period = clocks[entry["clock"]]
        values = entry["values"]
        if entry["direction"] == "input":
            expected = values
        else:
            expected = values[:2] + [None if value is None else period - value for value in values[:2]]
        model_values = modelled[name]["values"]
        for index, (mine, theirs) in enumerate(zip(model_values, expected)):
            check = "setup" if index < 2 else "hold"
            edge = "rise" if index % 2 == 0 else "fall"
            if (mine is None) != (theirs is None):
                fail(f"lib {corner} {name} {check} {edge}: model {mine}, block {theirs}")
            elif mine is not None:
                largest = max(largest, abs(mine - theirs))
                if abs(mine - theirs) > TOLERANCE:
                    fail(f"lib {corner} {name} {check} {edge}: model slack {mine:.2f} ps, block {theirs:.2f} ps")
        figures["ports"][name] = {"direction": entry["direction"], "clock": entry["clock"],
                                  "block": block["derated"][name]["values"], "underated": values,
                                  "model": model_values}
    figures["largest_difference_ps"] = largest

    # ---- the block's own analysis against the model, by port group ---------
    groups = {}
    for name, entry in figures["ports"].items():
        groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(entry)
    figures["groups"] = {}
    worst = lambda entries, key, side: min(value for entry in entries for value in
                                           (entry[key][:2] if side == "setup" else entry[key][2:]) if value is not None)
    for group, entries in sorted(groups.items()):
        clock = entries[0]["clock"]
        period = clocks[clock]
        row = {"clock": clock, "direction": entries[0]["direction"], "bits": len(entries)}
        try:
            setup = [worst(entries, key, "setup") for key in ("block", "model")]
            hold = [worst(entries, key, "hold") for key in ("block", "model")]
        except ValueError:
            fail(f"lib {corner} {group}: no timed path")
            continue
        if row["direction"] == "input":
            row["setup_ps"] = [period - value for value in setup]
            row["hold_ps"] = [-value for value in hold]
        else:
            row["clock_to_output_max_ps"] = [period - value for value in setup]
            row["clock_to_output_min_ps"] = hold
        row["setup_slack_gain_ps"] = setup[1] - setup[0]
        row["hold_slack_gain_ps"] = hold[1] - hold[0]
        figures["groups"][group] = row
        pairs = "  ".join(f"{key[:-3]} block {value[0]:7.1f} model {value[1]:7.1f}"
                          for key, value in row.items() if isinstance(value, list))
        print(f"  lib {corner} {group:15} {clock:9} {pairs}")
    print(f"VIEWS lib {corner}: {len(figures['ports'])} ports, model against the block without derates "
          f"within {largest:.2f} ps")
    finish(f"lib_{corner}", figures, out)


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
def check_lef(args):
    out = os.path.join(args.out, "cases", os.path.basename(args.case)[:-5]) if args.case else args.out
    os.makedirs(out, exist_ok=True)
    lef = os.path.join(args.views, f"{TOP}.lef")
    require([lef, args.db])
    if args.case:
        case = load_case(args.case)
        target = os.path.join(out, os.path.basename(lef))
        move_lef_pin(lef, target, case["pin"], case["dx_um"], case["dy_um"])
        lef = target
    tech = next((path for path in os.environ.get("LEF_FILES", "").split() if "tech" in os.path.basename(path)), None)
    if not tech:
        fail("no technology LEF in LEF_FILES")
        sys.exit(1)
    log_path = os.path.join(out, "lef.log")
    status, log = run([shutil.which("openroad") or "openroad", "-python", "-exit",
                       os.path.join(HERE, "readback_lef.py")],
                      {"IN_DB": args.db, "VIEW_LEF": lef, "TECH_LEF": tech,
                       "OUT_JSON": os.path.join(out, "lef.json")}, log_path)
    for line in log.splitlines():
        if line.startswith(("FAIL", "VIEWS", "  lef")):
            print(line)
    if status != 0 or "VIEWS lef" not in log:
        if "FAIL" not in log:
            fail(f"lef: OpenROAD stopped (exit {status}), see {log_path}")
        sys.exit(1)


def move_lef_pin(source, target, pin, dx, dy):
    with open(source) as handle:
        lines = handle.readlines()
    inside = moved = False
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        elif inside and line.strip().startswith("RECT"):
            x1, y1, x2, y2 = (float(word) for word in line.split()[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;\n"
            moved = True
    if not moved:
        fail(f"case pin {pin} not in {source}")
        sys.exit(1)
    with open(target, "w") as handle:
        handle.writelines(lines)


# -----------------------------------------------------------------------------
# Summary of every read-back
# -----------------------------------------------------------------------------
def summary(args):
    modes = os.environ.get("MODES", "func shift capture").split()
    corners = ["ss", "tt", "ff"]
    names = [f"sdc_{mode}" for mode in modes] + [f"lib_{corner}" for corner in corners] + ["lef"]
    for name in names:
        path = os.path.join(args.out, f"{name}.json")
        if not os.path.isfile(path):
            fail(f"{name}: no read-back result ({path})")
            continue
        with open(path) as handle:
            result = json.load(handle)
        if result.get("failures"):
            fail(f"{name}: {len(result['failures'])} failures, first: {result['failures'][0]}")
        else:
            print(f"VIEWS {name}: pass")
    if failures:
        sys.exit(1)
    print("VIEWS every read-back passes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc_parser = commands.add_parser("sdc")
    sdc_parser.add_argument("--mode", required=True)
    sdc_parser.add_argument("--case")
    lib_parser = commands.add_parser("lib")
    lib_parser.add_argument("--corner", required=True)
    lib_parser.add_argument("--case")
    lef_parser = commands.add_parser("lef")
    lef_parser.add_argument("--db", required=True)
    lef_parser.add_argument("--case")
    commands.add_parser("summary")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    {"sdc": check_sdc, "lib": check_lib, "lef": check_lef, "summary": summary}[args.command](args)


if __name__ == "__main__":
    main()
