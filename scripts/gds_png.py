# Routed layout picture of a level's GDS, drawn with the platform's layer colours.
# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd lyp=FILE -r scripts/gds_png.py
import pya

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821 (set by klayout -rd)
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, 1600, 1600)  # noqa: F821
print(f"wrote {png}")  # noqa: F821
