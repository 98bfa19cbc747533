# =============================================================================
# eco_picture.py : PNG of the ECO window's wires by kind
# =============================================================================
# Run as: $PYTHON_EXE scripts/eco_picture.py SHAPES.txt OUT.png [WIDTH]
import sys

import pya

COLOURS = {"held": 0xC8C8C8, "touched": 0xD62728, "moved": 0x1F77B4, "cell": 0x000000}

shapes_path, picture_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_window")
indexes = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(COLOURS)}
with open(shapes_path) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind == "window":
            window = pya.Box(*(int(value) for value in values))
            continue
        top.shapes(indexes[kind]).insert(pya.Box(*(int(value) for value in values)))

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
# Held wires first, so that the ECO's wires are drawn over them
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in COLOURS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind) + 1}/0"
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind]
    properties.dither_pattern = 1 if kind == "cell" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = max(200, int(width * window.height() / window.width()))
view.resize(width, height)
view.zoom_box(pya.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
view.set_config("background-color", "#ffffff")
view.save_image(picture_path, width, height)
print(f"PICTURE {picture_path}: {width} x {height}")
