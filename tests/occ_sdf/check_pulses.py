#!/usr/bin/env python3
# =============================================================================
# check_pulses.py : pulse checks on the timed controller bench log
# =============================================================================
import argparse
import json
import sys

MIN_PHASE        = 0.45
MAX_PHASE        = 0.55
PERIOD_TOLERANCE = 0.01
SETTLE_CYCLES    = 12
ANNOTATION_TOLERANCE = 0.5
POINTS           = ("out", "leaf")
NAMES            = {"out": "controller output", "leaf": "leaf clock pin"}


def read_log(path):
    events = {}
    values = {}
    messages = []
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "EV":
                if line.strip() and "$finish called at" not in line:
                    messages.append(line.strip())
                continue
            time, name, value = float(fields[1]), fields[2], fields[3]
            if name == "period":
                values[name] = float(value)
            else:
                events.setdefault(name, []).append((time, value))
    return events, values, messages


def edges(events, name, value):
    return [time for time, level in events.get(name, []) if level == value]


def phases(events, name, start, end):
    """High and low phases between start and end, as (kind, begin, finish)."""
    result = []
    previous = None
    for time, level in events.get(name, []):
        if time > end:
            break
        if previous is not None and previous[1] != level and previous[0] >= start:
            kind = "high" if previous[1] == "1" else "low"
            result.append((kind, previous[0], time))
        if previous is None or previous[1] != level:
            previous = (time, level)
    return result


def windows(events, start, end):
    """Intervals of func, shift and capture from the test_mode and scan_en levels."""
    changes = {}
    for name in ("mode", "sen"):
        for time, value in events.get(name, []):
            changes.setdefault(time, []).append((name, value))
    level = {"mode": "0", "sen": "0"}
    result = []
    current = None
    for time in sorted({t for t in changes if t < end} | {start}) + [end]:
        for name, value in changes.get(time, []):
            level[name] = value
        kind = "func" if level["mode"] == "0" else "shift" if level["sen"] == "1" else "capture"
        if current is not None and (kind != current[0] or time == end):
            if time > current[1]:
                result.append((current[0], current[1], time))
            current = None
        if current is None and start <= time < end:
            current = (kind, time)
    return result


def check_point(events, point, period, sdc_period, start, end, failures):
    limit = MIN_PHASE * sdc_period
    rises = edges(events, point, "1")
    falls = edges(events, point, "0")
    func_rises = edges(events, "func", "1")
    scan_rises = edges(events, "scan", "1")
    label = NAMES[point]
    summary = {"captures": []}

    # known levels once the controller is out of reset
    unknown = [t for t, v in events.get(point, []) if start <= t <= end and v not in ("0", "1")]
    if unknown:
        failures.append(f"{label} unknown at {unknown[0]:.1f} ps")

    # no short phase anywhere, switches included
    shortest = {"high": (float("inf"), 0.0), "low": (float("inf"), 0.0)}
    short = {"high": [], "low": []}
    all_phases = phases(events, point, start, end)
    for kind, begin, finish in all_phases:
        width = finish - begin
        if width < shortest[kind][0]:
            shortest[kind] = (width, begin)
        if width < limit:
            short[kind].append(begin)
    for kind, times in short.items():
        if times:
            failures.append(f"{label}: {len(times)} {kind} phases shorter than {limit:.1f} ps, the shortest "
                            f"{shortest[kind][0]:.1f} ps at {shortest[kind][1]:.1f} ps, the first at {times[0]:.1f} ps")
    summary["shortest"] = shortest

    print(f"\n{label} ({point})")
    print(f"{'window':8} {'from ps':>10} {'to ps':>10}  result")
    for kind, begin, finish in windows(events, start, end):
        inside = [t for t in rises if begin <= t < finish]
        settled = begin + SETTLE_CYCLES * period
        if kind == "capture":
            detail = f"{len(inside)} pulses"
            if len(inside) != 2:
                failures.append(f"{label}: capture at {begin:.1f} ps passed {len(inside)} pulses, expected 2")
            else:
                highs = [min(f for f in falls if f > r) - r for r in inside]
                spacing = inside[1] - inside[0]
                low = spacing - highs[0]
                summary["captures"].append((highs[0], highs[1], spacing, inside[0] - begin))
                detail += (f", high {highs[0]:.1f} and {highs[1]:.1f} ps, low between {low:.1f} ps, "
                           f"spacing {spacing:.1f} ps, first {(inside[0] - begin) / 1000:.2f} ns after scan_en fell")
                if abs(spacing - period) > PERIOD_TOLERANCE * period:
                    failures.append(f"{label}: capture at {begin:.1f} ps: pulses {spacing:.1f} ps apart, "
                                    f"period {period:.1f} ps")
                for high in highs:
                    if not MIN_PHASE * period <= high <= MAX_PHASE * period:
                        failures.append(f"{label}: capture at {begin:.1f} ps: pulse high for {high:.1f} ps")
        elif kind == "shift":
            scans = [t for t in scan_rises if settled <= t < finish]
            outs = [t for t in inside if t >= settled]
            early = [t for t in inside if t < settled]
            scan_falls = edges(events, "scan", "0")
            matched = [t for t in scans
                       if len([r for r in outs if t < r <= min(f for f in scan_falls if f > t)]) == 1]
            latency = [min(r for r in outs if r > t) - t for t in matched]
            detail = f"{len(outs)} pulses for {len(scans)} scan_clk pulses"
            if latency:
                detail += f", {min(latency):.1f} to {max(latency):.1f} ps after scan_clk"
            if early:
                detail += f", {len(early)} functional pulses while switching"
            if len(outs) != len(scans) or len(matched) != len(scans) or not scans:
                failures.append(f"{label}: shift at {begin:.1f} ps: {len(outs)} pulses for {len(scans)} scan_clk pulses")
            if any(r >= min(scans, default=settled) for r in early):
                failures.append(f"{label}: shift at {begin:.1f} ps: a pulse while switching after scan_clk began")
        else:
            # Every func_clk pulse after settling must arrive, one insertion
            # delay later, and the insertion must stay below one period.
            outs = [t for t in inside if t >= settled]
            good = bool(outs) and any(t < outs[0] for t in func_rises)
            if good:
                insertion = outs[0] - max(t for t in func_rises if t < outs[0])
                funcs = [t for t in func_rises if settled <= t + insertion < finish]
                spacing = [b - a for a, b in zip(outs, outs[1:])]
                good = len(outs) == len(funcs) and \
                    all(abs(s - period) <= PERIOD_TOLERANCE * period for s in spacing)
                detail = f"{len(outs)} pulses for {len(funcs)} func_clk pulses after settling, " \
                         f"{insertion:.1f} ps after func_clk"
                summary["insertion"] = insertion
            else:
                detail = f"{len(outs)} pulses after settling"
            if not good:
                failures.append(f"{label}: func at {begin:.1f} ps: clock does not follow func_clk")
        switching = [(b, f) for k, b, f in all_phases if begin - period <= b < settled + period]
        if begin > start and switching:
            width = min(f - b for b, f in switching)
            detail += f"; shortest phase while switching {width:.1f} ps"
            summary["switching"] = min(summary.get("switching", width), width)
        print(f"{kind:8} {begin:10.1f} {finish:10.1f}  {detail}")

    print(f"shortest high phase {shortest['high'][0]:.1f} ps at {shortest['high'][1]:.1f} ps, "
          f"low phase {shortest['low'][0]:.1f} ps at {shortest['low'][1]:.1f} ps, limit {limit:.1f} ps")
    return summary


# The delays of the run must equal the sums of the SDF delays, from the
# functional clock port to the controller output and from there to the leaf,
# which shows that the annotation took effect.
def check_annotation(events, path, period, start, end, failures):
    with open(path) as handle:
        expected = json.load(handle)
    print(f"\nleaf {expected['leaf']} ({expected['leaf_master']}), {expected['stages']} stages below "
          f"{expected['output']}")
    functional = [(begin + SETTLE_CYCLES * period, finish)
                  for kind, begin, finish in windows(events, start, end) if kind == "func"]
    pairs = (("func", "out", f"{expected['port']} to controller output", "port_"),
             ("out", "leaf", "controller output to leaf", ""))
    for source, sink, text, prefix in pairs:
        for level, word in (("1", "rise"), ("0", "fall")):
            reference = expected[f"{prefix}{word}_ps"]
            befores = [t for t in edges(events, source, level) if start <= t <= end]
            delays = []
            for time in (t for t in edges(events, sink, level) if start <= t <= end):
                if source == "func" and not any(begin <= time < finish for begin, finish in functional):
                    continue
                before = [t for t in befores if t < time]
                if before:
                    delays.append(time - before[-1])
            if not delays:
                failures.append(f"no {word} to measure the delay from {text}")
                continue
            print(f"{text}, {word}: {min(delays):.3f} to {max(delays):.3f} ps simulated, "
                  f"{reference:.3f} ps from the SDF")
            if max(abs(d - reference) for d in delays) > ANNOTATION_TOLERANCE:
                failures.append(f"delay from {text} for a {word} is {min(delays):.3f} to {max(delays):.3f} ps, "
                                f"the SDF gives {reference:.3f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--domain", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc-period", type=float, required=True, help="functional period of the SDC in ps")
    parser.add_argument("--path", required=True, help="leaf and tree delays written with the cone")
    args = parser.parse_args()

    events, values, messages = read_log(args.log)
    failures = [f"simulator: {message}" for message in messages[:10]]
    period = values.get("period")
    if not period or any(point not in events for point in POINTS) or "mode" not in events:
        print(f"OCC SDF FAIL {args.domain}: the log holds no events")
        return 1
    end = edges(events, "phase", "end")
    starts = edges(events, "phase", "func")
    if not end or not starts:
        print(f"OCC SDF FAIL {args.domain}: the bench did not finish")
        return 1
    start, end = starts[0], end[0]
    if abs(period - args.sdc_period) > 0.01:
        failures.append(f"the bench ran at {period:.3f} ps, the SDC period is {args.sdc_period:.3f} ps")
    print(f"bench period {period:.1f} ps, SDC period {args.sdc_period:.1f} ps, "
          f"limit {MIN_PHASE * args.sdc_period:.1f} ps")

    summaries = {point: check_point(events, point, period, args.sdc_period, start, end, failures)
                 for point in POINTS}

    check_annotation(events, args.path, period, start, end, failures)

    print()
    for point, summary in summaries.items():
        captures = summary["captures"]
        if captures:
            highs = [h for c in captures for h in c[:2]]
            spacings = [c[2] for c in captures]
            lows = [c[2] - c[0] for c in captures]
            print(f"PULSES {args.domain} {args.corner.upper()} {point}: captures {len(captures)}, "
                  f"high {min(highs):.1f} to {max(highs):.1f} ps, low between {min(lows):.1f} to {max(lows):.1f} ps, "
                  f"spacing {min(spacings):.1f} to {max(spacings):.1f} ps, "
                  f"shortest at a switch {summary.get('switching', float('nan')):.1f} ps, "
                  f"shortest high {summary['shortest']['high'][0]:.1f} ps, "
                  f"shortest low {summary['shortest']['low'][0]:.1f} ps, "
                  f"insertion {summary.get('insertion', float('nan')):.1f} ps")
    for failure in failures:
        print("error:", failure)
    if failures:
        print(f"OCC SDF FAIL {args.domain}")
        return 1
    print(f"OCC SDF PASS {args.domain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
