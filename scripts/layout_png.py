# Draws the die, macros and cells of a box table (from dump_boxes.py) into a PNG:
# macros dark grey, flops blue, buffers orange, other logic green
import sys

import klayout.db as db
import klayout.lay as lay

table_path, png_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
colours = {"flop": 0x4363d8, "buffer": 0xf58231, "logic": 0x3cb44b}
groups = {}
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)

for line in open(table_path):
    kind, group, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "die":
        top.shapes(die_layer).insert(box)
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
    else:
        if group not in groups:
            groups[group] = layout.layer(10 + len(groups), 0)
        top.shapes(groups[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def add_layer(index, fill, frame, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(1, 0xffffff, 0x000000, 1)
add_layer(2, 0x303030, 0x000000, 0)
for group, layer in groups.items():
    number = layout.get_info(layer).layer
    add_layer(number, colours[group], colours[group], 0)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 900)
