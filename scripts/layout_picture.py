# ============================================================================
# layout_picture.py : placement picture coloured by unit
# ============================================================================
# klayout -zz -r scripts/layout_picture.py -rd boxes=X.csv -rd png=X.png
# The CSV comes from scripts/instance_boxes.tcl. Registers keep their unit's
# name after flattening, so they are coloured by unit; other cells are grey.
import sys

import pya

UNITS = [
    ("u_video_in",       "#1f77b4"),
    ("u_converter",      "#2ca02c"),
    ("u_source_delay",   "#98df8a"),
    ("u_carry_delay",    "#bcbd22"),
    ("u_qual_",          "#9467bd"),
    ("u_grade_",         "#d62728"),
    ("u_qualifier",      "#c5b0d5"),
    ("u_grading",        "#ff9896"),
    ("u_back_converter", "#ff7f0e"),
    ("u_blend",          "#8c564b"),
    ("u_ring_node",      "#17becf"),
    ("u_command_fifo",   "#9edae5"),
    ("u_table_port",     "#e377c2"),
]
width = int(globals().get("width", "1400"))

# Layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]

# Boxes
die_box = None
with open(boxes) as handle:  # noqa: F821
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.strip().split(",")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die_box = box
            top.shapes(die_layer).insert(box)
            continue
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        layer = other_layer
        for index, (prefix, _colour) in enumerate(UNITS):
            if name.startswith(prefix):
                layer = unit_layers[index]
                break
        top.shapes(layer).insert(box)
if die_box is None:
    # Under klayout -r, sys.exit with a message ends with status 0 and prints nothing.
    sys.stderr.write("layout_picture: no die line in %s\n" % boxes)  # noqa: F821
    sys.exit(1)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview_index = view.show_layout(layout, True)
view.max_hier()


def add_layer(layer_index, colour, frame, dither):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, cellview_index + 1)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(die_layer, "#ffffff", "#000000", 1)
add_layer(macro_layer, "#d0d0d0", "#404040", 0)
add_layer(other_layer, "#b0b0b0", "#b0b0b0", 0)
for index, (_prefix, colour) in enumerate(UNITS):
    add_layer(unit_layers[index], colour, colour, 0)
view.zoom_box(die_box.enlarged(10.0, 10.0))
height = int(width * (die_box.height() + 20.0) / (die_box.width() + 20.0)) + 1
view.save_image(png, width, height)  # noqa: F821
print("layout_picture: wrote", png, width, "x", height)  # noqa: F821
