# =============================================================================
# make_corner_gds.py : toy GDS blocks for the deck's corner rules
# =============================================================================
import os
import sys

import klayout.db as db

CASE_DIR = os.path.dirname(os.path.abspath(__file__))

# Boxes in nm on M2 (20/0) and M3 (30/0). The bad block has one corner pair
# on each layer inside 20 nm (8 by 18 nm, 18 by 2 nm); the good one has the
# same pairs at 12 by 16 nm (exactly 20 nm) and a parallel run at 18 nm
# along edges over 36 nm long, which the deck leaves to its spacing rules.
CASES = {
    "bad": [
        ((20, 0), (100, 491, 1000, 509)),
        ((20, 0), (1008, 527, 1900, 545)),
        ((30, 0), (2000, 100, 2018, 1000)),
        ((30, 0), (2036, 1002, 2054, 1900)),
    ],
    "good": [
        ((20, 0), (100, 491, 1000, 509)),
        ((20, 0), (1012, 525, 1900, 543)),
        ((30, 0), (2000, 100, 2018, 1000)),
        ((30, 0), (2030, 1016, 2048, 1900)),
        ((20, 0), (600, 455, 1005, 473)),
    ],
}

out_dir = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
for side, shapes in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("corner_case")
    for (number, datatype), box in shapes:
        layer = layout.layer(number, datatype)
        top.shapes(layer).insert(db.DBox(*(value / 1000 for value in box)))
    target = os.path.join(out_dir, f"corner_{side}.gds")
    layout.write(target)
    print(f"CASE wrote {target}")
