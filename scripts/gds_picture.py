# ============================================================================
# gds_picture.py : PNG of the routed GDS
# ============================================================================
import klayout.db as db
import klayout.lay as lay

gds_file = gds  # noqa: F821  (klayout -rd gds=FILE)
png_file = png  # noqa: F821
layer_file = lyp  # noqa: F821
width = int(globals().get("width", "1400"))

# Routing layers and the outlines only; cells, rails and the TopMetal1 straps would hide the wiring
SHOWN = {10, 30, 50, 67, 189}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
for node in view.each_layer():
    source = node.source
    layer = int(source.split("/")[0]) if source[:1].isdigit() else -1
    node.visible = layer in SHOWN
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
