# ============================================================================
# layout_picture.py -- placement picture coloured by unit
# ============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=boxes.txt
#   -rd out=picture.png [-rd width=400]
# The boxes come from scripts/layout_boxes.tcl. Each placed instance is drawn
# as its outline, coloured by the first part of its hierarchical name, so the
# picture shows where each unit landed.
import sys

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "400"))

# Unit colours by name prefix, first match wins
units = [
    ("u_beam",     "#4a7bd0"),
    ("u_bank",     "#8a8a8a"),
    ("u_schedule", "#5a5a5a"),
    ("u_mac",      "#d9534f"),
    ("u_interp",   "#f0ad4e"),
    ("u_stage",    "#c9a227"),
    ("u_weight",   "#b58900"),
    ("u_agc",      "#5cb85c"),
    ("u_sequencer", "#f0ad4e"),
    ("u_regfile",  "#9b59b6"),
    ("u_axil",     "#9b59b6"),
    ("u_input",    "#d9534f"),
    ("u_collector", "#5cb85c"),
    ("u_clock",    "#000000"),
    ("",           "#bfc7d5"),
]

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = [picture.layer(index + 1, 0) for index in range(len(units))]
die = picture.layer(100, 0)

# Instances by unit
with open(boxes) as lines:
    for line in lines:
        name, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if name == "die":
            outline_box = box
            canvas.shapes(die).insert(box)
            continue
        for index, (prefix, _) in enumerate(units):
            if name.startswith(prefix):
                canvas.shapes(layers[index]).insert(box)
                break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
handle = view.create_layout(False)
view.cellview(handle).layout().assign(picture)
view.cellview(handle).cell_name = "picture"
view.clear_layers()

for index, (prefix, colour) in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@{handle + 1}"
    properties.fill_color = int(colour[1:], 16)
    # Macros get a white frame so that abutted ones stay apart
    if prefix.startswith(("u_beam", "u_bank", "u_schedule")):
        properties.frame_color = 0xffffff
    else:
        properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

outline = lay.LayerPropertiesNode()
outline.source = f"100/0@{handle + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
box = outline_box.enlarged(1.0, 1.0)
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")
sys.exit(0)
