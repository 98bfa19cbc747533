# =============================================================================
# placement_figures.py : cell counts, utilization and SLVT share
# =============================================================================
import argparse
import os
import sys

import odb
import openroad

SLVT_MAX = 0.32

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", help="placed database")
parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
if args.def_file:
    for lef in os.environ["LEF_FILES"].split():
        tech.readLef(lef)
    design.readDef(args.def_file)
else:
    design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# -----------------------------------------------------------------------------
# Counts by kind
# -----------------------------------------------------------------------------
# Taps, fill and decap are physical cells and stay out of the cell counts, as
# they do in sign-off's placed_cells.
counts = {"cells": 0, "macros": 0, "taps": 0, "flops": 0, "buffers": 0, "slvt": 0, "lvt": 0, "rvt": 0}
area = {"cells": 0.0, "macros": 0.0, "taps": 0.0}
unit_cells = {}
unit_flops = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    size = (master.getWidth() / dbu) * (master.getHeight() / dbu)
    if master.isBlock():
        counts["macros"] += 1
        area["macros"] += size
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        counts["taps"] += 1
        area["taps"] += size
        continue
    counts["cells"] += 1
    area["cells"] += size

    # Cells that the tree, repair and scan stages added carry no unit in their
    # names, so they count under "other" with the top level's own cells.
    unit = inst.getName().split(".", 1)[0]
    if "." not in inst.getName() or not unit.startswith("u_"):
        unit = "other"
    unit_cells[unit] = unit_cells.get(unit, 0) + 1
    if name.startswith(("SDF", "DFF", "DHL", "DLL")):
        counts["flops"] += 1
        unit_flops[unit] = unit_flops.get(unit, 0) + 1
    if name.startswith(("BUF", "HB")):
        counts["buffers"] += 1
    flavour = name.rsplit("_", 1)[-1]
    counts[{"SL": "slvt", "L": "lvt", "R": "rvt"}.get(flavour, "rvt")] += 1

core = block.getCoreArea()
core_area = (core.dx() / dbu) * (core.dy() / dbu)
utilization = (area["cells"] + area["taps"] + area["macros"]) / core_area
slvt_share = counts["slvt"] / max(counts["cells"], 1)

for name, value in counts.items():
    print(f"FIGURE placed_{name} {value}")
for unit in sorted(unit_cells):
    print(f"FIGURE unit {unit} cells {unit_cells[unit]} registers {unit_flops.get(unit, 0)}")
print(f"FIGURE cell_area_um2 {area['cells']:.1f}")
print(f"FIGURE core_area_um2 {core_area:.1f}")
print(f"FIGURE utilization_pct {100 * utilization:.2f}")
print(f"FIGURE slvt_share_pct {100 * slvt_share:.2f}")

if slvt_share > SLVT_MAX:
    print(f"FIGURES FAIL SLVT share {100 * slvt_share:.1f} % of cells, above {100 * SLVT_MAX:.0f} %")
    sys.exit(1)
print("FIGURES PASS")
