#!/usr/bin/env python3
# ECO picture

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: image.py BOXES PNG")
boxes_path, image_path = sys.argv[1:]

# Draw each kind of box on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("demod_lane")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "macro", "eco"], start=1)}
counts = {kind: 0 for kind in layers}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        box = db.Box(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 200))
        elif kind == "eco":
            # Mark an ECO cell larger than it is, so that it shows at this scale
            top.shapes(layers[kind]).insert(box.enlarged(400, 400))
        else:
            top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
if not counts["eco"]:
    sys.exit("image: no ECO cells to mark")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x000000, "cell": 0xc8c8c8, "macro": 0x4a7ab8, "eco": 0xd62020}
for kind, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1200, 320)
print(f"image: {counts['eco']} ECO cells marked among {counts['cell']} cells in {image_path}")
