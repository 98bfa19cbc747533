# =============================================================================
# lef_pins.py : block LEF pins against the released pin DEF
# =============================================================================
# Run as: python3 scripts/lef_pins.py BLOCK.lef PINS.def
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pin_def")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"LEF-PINS FAIL {text}")


def finish():
    if failures:
        count = len(failures)
        print(f"LEF-PINS FAIL {count} {'fault' if count == 1 else 'faults'}")
        sys.exit(1)


def stop(text):
    fail(text)
    finish()


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def to_units(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        stop(f"{where}: {text} um is off the {1 / units:g} um grid")
    return round(value)


def um(value, units):
    return f"{value / units:.3f}"


def shown(shapes, units):
    return ", ".join(f"{layer} ({um(x1, units)} {um(y1, units)} {um(x2, units)} {um(y2, units)})"
                     for layer, x1, y1, x2, y2 in sorted(shapes)) or "nothing"


# -----------------------------------------------------------------------------
# Pin DEF
# -----------------------------------------------------------------------------
NUMBER = r"-?\d+"
DEF_HEADER = re.compile(r'(VERSION \S+|DIVIDERCHAR "\S"|BUSBITCHARS "\S\S") ;')
DEF_DESIGN = re.compile(r"DESIGN (\S+) ;")
DEF_UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")
DEF_DIE = re.compile(rf"DIEAREA \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \) ;")
DEF_ROW = re.compile(rf"ROW \S+ \S+ {NUMBER} {NUMBER} \S+ DO \d+ BY \d+ STEP \d+ \d+ ;")
DEF_COMPONENT = re.compile(rf"- \S+ \S+ \+ (PLACED|FIXED|COVER) \( {NUMBER} {NUMBER} \) \S+ ;")
DEF_SECTION = re.compile(r"(COMPONENTS|PINS) (\d+) ;")
DEF_PIN = re.compile(r"- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)")
DEF_LAYER = re.compile(rf"\+ LAYER (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)")
DEF_PLACE = re.compile(rf"\+ (PLACED|FIXED|COVER) \( ({NUMBER}) ({NUMBER}) \) (\S+)( ;)?")

design = def_units = die = None
def_pins = {}
section, declared, counted = None, {}, Counter()
pin = pending = None
for number, raw in enumerate(read_lines(args.pin_def), 1):
    line = raw.strip()
    where = f"{args.pin_def} line {number}"
    if not line or line.startswith("#"):
        continue
    if section == "COMPONENTS":
        if line == "END COMPONENTS":
            section = None
        elif DEF_COMPONENT.fullmatch(line):
            counted["COMPONENTS"] += 1
        else:
            stop(f"{where} unparsed: {line}")
        continue
    if section == "PINS":
        if match := DEF_PIN.fullmatch(line):
            if pin is not None:
                stop(f"{where}: pin {pin} has no ending ;")
            pin = match[1]
            if pin in def_pins:
                stop(f"{where}: pin {pin} given twice")
            def_pins[pin] = {"direction": match[3], "use": match[4], "shapes": Counter()}
            counted["PINS"] += 1
        elif line == "+ PORT" and pin is not None and not pending:
            pending = []
        elif (match := DEF_LAYER.fullmatch(line)) and pending is not None:
            pending.append((match[1], *map(int, match.group(2, 3, 4, 5))))
        elif (match := DEF_PLACE.fullmatch(line)) and pending:
            # Only unrotated pins occur in the flow's databases.
            if match[4] != "N":
                stop(f"{where}: pin {pin} orientation {match[4]} is not handled")
            x, y = int(match[2]), int(match[3])
            for layer, x1, y1, x2, y2 in pending:
                def_pins[pin]["shapes"][(layer, x + x1, y + y1, x + x2, y + y2)] += 1
            pending = None
            if match[5]:
                pin = None
        elif line == "END PINS" and pin is None:
            section = None
        else:
            stop(f"{where} unparsed: {line}")
        continue
    if DEF_HEADER.fullmatch(line) or DEF_ROW.fullmatch(line) or line == "END DESIGN":
        continue
    if match := DEF_DESIGN.fullmatch(line):
        design = match[1]
    elif match := DEF_UNITS.fullmatch(line):
        def_units = int(match[1])
    elif match := DEF_DIE.fullmatch(line):
        die = tuple(map(int, match.groups()))
    elif match := DEF_SECTION.fullmatch(line):
        section = match[1]
        declared[section] = int(match[2])
    else:
        stop(f"{where} unparsed: {line}")

if section is not None:
    stop(f"{args.pin_def}: the {section} section has no end")
if design is None or def_units is None or die is None or "PINS" not in declared:
    stop(f"{args.pin_def}: no DESIGN, UNITS, DIEAREA or PINS")
for name, count in declared.items():
    if counted[name] != count:
        stop(f"{args.pin_def}: {name} declares {count}, holds {counted[name]}")
for name, entry in def_pins.items():
    if not entry["shapes"]:
        stop(f"{args.pin_def}: pin {name} has no placed shape")

# The abstract's origin is the die's lower left corner.
die_x, die_y = die[0], die[1]
for entry in def_pins.values():
    entry["shapes"] = Counter({(layer, x1 - die_x, y1 - die_y, x2 - die_x, y2 - die_y): count
                               for (layer, x1, y1, x2, y2), count in entry["shapes"].items()})

# -----------------------------------------------------------------------------
# Block LEF
# -----------------------------------------------------------------------------
LEF_HEADER = re.compile(r'(VERSION \S+|BUSBITCHARS "\S\S"|DIVIDERCHAR "\S")\s*;')
LEF_DECIMAL = r"-?\d+(?:\.\d+)?"
LEF_RECT = re.compile(rf"RECT\s+({LEF_DECIMAL}) ({LEF_DECIMAL}) ({LEF_DECIMAL}) ({LEF_DECIMAL}) ;")
LEF_LAYER = re.compile(r"LAYER (\S+) ;")

lef_units = macro = size = None
lef_pins = {}
state, layer, pin = "top", None, None
for number, raw in enumerate(read_lines(args.lef), 1):
    line = raw.strip()
    where = f"{args.lef} line {number}"
    if not line or line.startswith("#"):
        continue
    if state == "top":
        if LEF_HEADER.fullmatch(line) or line == "END LIBRARY":
            continue
        if line == "UNITS":
            state = "units"
        elif match := re.fullmatch(r"MACRO (\S+)", line):
            if macro is not None:
                stop(f"{where}: a second macro {match[1]}")
            macro, state = match[1], "macro"
        else:
            stop(f"{where} unparsed: {line}")
    elif state == "units":
        if match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", line):
            lef_units = int(match[1])
        elif line == "END UNITS":
            state = "top"
        else:
            stop(f"{where} unparsed: {line}")
    elif state == "macro":
        if lef_units is None:
            stop(f"{where}: macro {macro} before the UNITS")
        if re.fullmatch(rf"FOREIGN {re.escape(macro)} 0 0 ;|CLASS BLOCK ;", line):
            continue
        if match := re.fullmatch(rf"ORIGIN ({LEF_DECIMAL}) ({LEF_DECIMAL}) ;", line):
            if float(match[1]) or float(match[2]):
                stop(f"{where}: origin {match[1]} {match[2]} is not the die's corner")
        elif match := re.fullmatch(rf"SIZE ({LEF_DECIMAL}) BY ({LEF_DECIMAL}) ;", line):
            size = (to_units(match[1], def_units, where), to_units(match[2], def_units, where))
        elif match := re.fullmatch(r"PIN (\S+)", line):
            pin, state = match[1], "pin"
            if pin in lef_pins:
                stop(f"{where}: pin {pin} given twice")
            lef_pins[pin] = {"direction": None, "use": None, "shapes": Counter()}
        elif line == "OBS":
            state = "obs"
        elif line == f"END {macro}":
            state = "top"
        else:
            stop(f"{where} unparsed: {line}")
    elif state == "pin":
        if match := re.fullmatch(r"(DIRECTION|USE) (\S+) ;", line):
            lef_pins[pin][match[1].lower()] = match[2]
        elif line == "PORT":
            state, layer = "port", None
        elif line == f"END {pin}":
            state = "macro"
        else:
            stop(f"{where} unparsed: {line}")
    elif state in ("port", "obs"):
        if match := LEF_LAYER.fullmatch(line):
            layer = match[1]
        elif (match := LEF_RECT.fullmatch(line)) and layer is not None:
            if state == "port":
                box = tuple(to_units(value, def_units, where) for value in match.groups())
                lef_pins[pin]["shapes"][(layer, *box)] += 1
        elif line == "END":
            state = "pin" if state == "port" else "macro"
        else:
            stop(f"{where} unparsed: {line}")

if state != "top" or macro is None or size is None:
    stop(f"{args.lef}: no whole macro with a SIZE")
if lef_units != def_units:
    fail(f"LEF database units {lef_units}, DEF {def_units}")

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
if macro != design:
    fail(f"macro {macro}, DEF design {design}")
die_size = (die[2] - die[0], die[3] - die[1])
if size != die_size:
    fail(f"size {um(size[0], def_units)} x {um(size[1], def_units)} um, "
         f"DEF die {um(die_size[0], def_units)} x {um(die_size[1], def_units)} um")

for name in def_pins:
    if name not in lef_pins:
        fail(f"pin {name} missing from the LEF")
for name in lef_pins:
    if name not in def_pins:
        fail(f"pin {name} not in the DEF")
for name in [name for name in def_pins if name in lef_pins]:
    ours, theirs = lef_pins[name], def_pins[name]
    for key in ("direction", "use"):
        if ours[key] != theirs[key]:
            fail(f"pin {name} {key} {ours[key]}, DEF {theirs[key]}")
    if ours["shapes"] != theirs["shapes"]:
        fail(f"pin {name} LEF has {shown(ours['shapes'] - theirs['shapes'], def_units)}, "
             f"DEF has {shown(theirs['shapes'] - ours['shapes'], def_units)}")

finish()
print(f"LEF-PINS PASS {len(def_pins)} pins")
