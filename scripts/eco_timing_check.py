# =============================================================================
# eco_timing_check.py : repair session timing equal to a report session
# =============================================================================
import argparse
import re
import sys

FIGURES = re.compile(
    r"^ECO (\w+) (SS|TT|FF): setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+) ps \((.*)\)$")
NAMES = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs="+", required=True, help="logs of the report sessions")
parser.add_argument("--repair", nargs="+", required=True, help="logs of the repair sessions")
parser.add_argument("--when", required=True, help="label of the repair session's figures")
parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
args = parser.parse_args()

failures = []


def read_figures(path, when):
    """Figures of one log by mode and corner, those with the label when given."""
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"FAIL {path}: {error.strerror}")
        return {}
    for line in text.splitlines():
        if line.startswith("[ERROR") or line.startswith("Error"):
            failures.append(f"FAIL {path}: {line}")
    figures = {}
    for line in text.splitlines():
        match = FIGURES.match(line)
        if not match or (when is not None and match.group(7) != when):
            continue
        key = (match.group(1), match.group(2))
        if key in figures:
            failures.append(f"FAIL {path}: {key[0]} {key[1]} reported twice ({match.group(7)})")
        try:
            figures[key] = [float(value) for value in match.group(3, 4, 5, 6)]
        except ValueError:
            failures.append(f"FAIL {path}: unparsed line: {line}")
    if not figures:
        failures.append(f"FAIL {path}: no figures" + (f" labelled ({when})" if when else ""))
    return figures


report = {}
for path in args.report:
    report.update(read_figures(path, None))
repair = {}
for path in args.repair:
    repair.update(read_figures(path, args.when))

modes = sorted({mode for mode, _ in report} | {mode for mode, _ in repair})
compared = 0
for mode in modes:
    for corner in CORNERS:
        key = (mode, corner)
        if key not in report or key not in repair:
            side = "report" if key not in report else "repair"
            failures.append(f"FAIL {mode} {corner}: no {side} figures")
            continue
        compared += 1
        for name, reported, repaired in zip(NAMES, report[key], repair[key]):
            if abs(reported - repaired) > args.tolerance + 1e-9:
                failures.append(f"FAIL {mode} {corner} {name}: {reported:.1f} ps in the report session, "
                                f"{repaired:.1f} ps {args.when}")
        print(f"ECO check {mode} {corner}: setup WNS {repair[key][0]:.1f}, hold WNS {repair[key][2]:.1f} ps "
              f"({args.when}), report {report[key][0]:.1f} and {report[key][2]:.1f} ps")

for failure in failures:
    print(failure)
if failures or not compared:
    print(f"ECO check failed: {len(failures)} differences or faults in {compared} mode and corner figures")
    sys.exit(1)
print(f"ECO check passed: {compared} mode and corner figures equal within {args.tolerance} ps")
