# Routed layout picture of a level's GDS: metal layers M1 to M9 in their own colours.
# Run as: klayout -zz -rd gds=FILE -rd png=FILE -r scripts/gds_png.py
import pya

metals = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]
colours = [0x9e9e9e, 0x1f77b4, 0x2ca02c, 0xd62728, 0x9467bd, 0xff7f0e, 0x17becf, 0xbcbd22, 0x8c564b]

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821 (set by klayout -rd)
view.clear_layers()
for (name, number), colour in zip(metals, colours):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.name = name
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    layer.transparent = True
    view.insert_layer(view.end_layers(), layer)
view.max_hier()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = view.active_cellview().cell.dbbox()
width = 2000
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_fit()
view.save_image(png, width, height)  # noqa: F821
print(f"wrote {png} ({width} x {height})")  # noqa: F821
