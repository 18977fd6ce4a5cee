# ============================================================================
# floorplan_picture.py : floorplan picture by unit, with legend
# ============================================================================
# klayout -zz -r scripts/floorplan_picture.py -rd boxes=X.csv -rd png=X.png [-rd width=1400]
import re
import sys

import pya

width = int(globals().get("width", "1400"))

# ---- colours by unit --------------------------------------------------------------------------
# Legend columns: heading, then (class, label, colour). Classes come from scripts/floorplan_boxes.tcl.
COLUMNS = [
    ("West region", [
        ("video_in", "video_in", "#1b5e20"),
        ("converter", "converter, dividers", "#66bb6a"),
        ("ring_node", "ring_node", "#4a148c"),
        ("command_fifo", "command_fifo", "#ba68c8"),
    ]),
    ("Curve tiles", [
        ("qual_hue", "qual_hue", "#0d47a1"),
        ("qual_sat", "qual_sat", "#2196f3"),
        ("qual_luma", "qual_luma", "#00838f"),
        ("grade_rotation", "grade_rotation", "#b71c1c"),
        ("grade_hue_gain", "grade_hue_gain", "#ef6c00"),
        ("grade_luma_gain", "grade_luma_gain", "#b08800"),
    ]),
    ("Middle band", [
        ("qualifier", "qualifier", "#9fa8da"),
        ("grading", "grading", "#f48fb1"),
        ("source_delay", "source_delay", "#cddc39"),
        ("carry_delay", "carry_delay", "#8d6e63"),
        ("table_port", "table_port", "#ffca28"),
        ("sideband", "sideband", "#4dd0e1"),
    ]),
    ("East region, other", [
        ("back_converter", "back_converter", "#795548"),
        ("blend", "blend", "#3e2723"),
        ("shared", "shared by units", "#c8c8c8"),
        ("clock", "clock cells", "#616161"),
        ("other", "other cells", "#e6e6e6"),
        ("spare", "spare cells", "#ff00ff"),
    ]),
]
# Few cells each: drawn and counted as other cells.
OTHER = {"port", "pix_reset", "pix_reset_seen", "ring_reset", "ring_clock"}
CLOCK_COLOUR = "#e00000"
INK = "#000000"

# ---- read the boxes -----------------------------------------------------------------------------
# Under klayout -r, sys.exit with a message ends with status 0 and prints nothing.
def fail(message):
    sys.stderr.write("floorplan_picture: %s\n" % message)
    sys.exit(1)


rows = []
with open(boxes) as handle:  # noqa: F821
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split(",")
        if len(fields) != 7:
            fail("%s line %d: %d fields, expected 7" % (boxes, number, len(fields)))  # noqa: F821
        kind, label, detail = fields[:3]
        rows.append((kind, label, detail, [float(v) for v in fields[3:]]))


def one(kind):
    found = [pya.DBox(*row[3]) for row in rows if row[0] == kind]
    if len(found) != 1:
        fail("%d %s lines in %s, expected 1" % (len(found), kind, boxes))  # noqa: F821
    return found[0]


die = one("die")
ring_region = one("region")
colours = {cls: colour for _heading, entries in COLUMNS for cls, _label, colour in entries}
known = set(colours) | OTHER
unknown = sorted({row[1] for row in rows if row[0] == "cell" and row[1] not in known})
if unknown:
    fail("cell classes without a colour: " + " ".join(unknown))
counts = {}
for row in rows:
    if row[0] == "cell":
        cls = "other" if row[1] in OTHER else row[1]
        counts[cls] = counts.get(cls, 0) + 1
macros = [row for row in rows if row[0] == "macro"]
if len(macros) == 0:
    fail("no SRAM in " + boxes)  # noqa: F821

# ---- layout and layers ------------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def layer(fill, frame=None, dither=0, line_width=1, line_style=-1):
    """A drawing layer; layers are drawn in the order they are made."""
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, dither, line_width, line_style))
    return index


def insert(index, shape):
    top.shapes(index).insert(shape)


TEXT_HEIGHT = 20.0
font = pya.TextGenerator.default_generator()


def text(index, string, x, y, height=TEXT_HEIGHT, align="left", valign="bottom"):
    """Text as polygons (KLayout's own text does not scale with the picture); returns its box."""
    region = font.text(string, layout.dbu, height / font.dheight())
    box = region.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align] - box.left
    shift_y = {"bottom": 0, "centre": -box.height() // 2, "top": -box.height()}[valign] - box.bottom
    region.move(int(round(x / layout.dbu)) + shift_x, int(round(y / layout.dbu)) + shift_y)
    top.shapes(index).insert(region)
    return region.bbox().to_dtype(layout.dbu)


die_layer = layer("#ffffff", INK, line_width=2)
cell_layers = {cls: layer(colour) for cls, colour in colours.items()}
macro_layer = layer("#f4f4f4", INK, line_width=2)
macro_pin_layer = layer("#303030")
region_layer = layer("#ffffff", INK, dither=1, line_width=2, line_style=2)
spare_layer = layer(colours["spare"], INK, line_width=1)
halo_layer = layer("#ffffff")
clock_layer = layer(CLOCK_COLOUR)
node_layer = layer(CLOCK_COLOUR, INK)
tap_layer = layer("#ffffff", CLOCK_COLOUR, line_width=2)
pin_layer = layer(INK)
backing_layer = layer("#ffffff", "#ffffff")
ink_layer = layer(INK)
text_layers = {cls: layer(colour) for cls, colour in colours.items()}

# ---- die, cells, SRAMs, ring region ---------------------------------------------------------------
insert(die_layer, die)
spares = 0
for kind, label, detail, coordinates in rows:
    box = pya.DBox(*coordinates)
    if kind == "cell":
        if label == "spare":
            spares += 1
            centre = box.center()
            insert(spare_layer, pya.DBox(centre.x - 9, centre.y - 9, centre.x + 9, centre.y + 9))
        else:
            insert(cell_layers["other" if label in OTHER else label], box)
    elif kind == "macro":
        insert(macro_layer, box)
        text(text_layers.get(label, ink_layer), "%s  bank %s" % (label, detail), box.center().x, box.center().y,
             align="centre", valign="centre")
    elif kind == "macro_pins":
        centre = box.center()
        if box.width() >= box.height():
            insert(macro_pin_layer, pya.DBox(box.left, centre.y - 3, box.right, centre.y + 3))
        else:
            insert(macro_pin_layer, pya.DBox(centre.x - 3, box.bottom, centre.x + 3, box.top))
insert(region_layer, ring_region)
label_box = text(ink_layer, "ring region", ring_region.left + 8, ring_region.bottom + 8)
insert(backing_layer, label_box.enlarged(5, 4))

# ---- pixel clock trunk and tree -------------------------------------------------------------------
# Wires become centre lines wide enough to see, on a white halo; unrouted nets are drawn as links.
clock_lines = {"trunk": 0, "tree": 0}
clock_links = 0
for kind, label, detail, coordinates in rows:
    if kind not in ("clock_wire", "clock_link"):
        continue
    box = pya.DBox(*coordinates)
    if kind == "clock_wire":
        centre = box.center()
        if box.width() >= box.height():
            points = [pya.DPoint(box.left, centre.y), pya.DPoint(box.right, centre.y)]
        else:
            points = [pya.DPoint(centre.x, box.bottom), pya.DPoint(centre.x, box.top)]
    else:
        points = [pya.DPoint(*coordinates[:2]), pya.DPoint(*coordinates[2:])]
    line_width = 9.0 if detail == "trunk" else 5.0
    insert(halo_layer, pya.DPath(points, line_width + 8.0, (line_width + 8.0) / 2, (line_width + 8.0) / 2))
    insert(clock_layer, pya.DPath(points, line_width, line_width / 2, line_width / 2))
    clock_lines[detail] += 1
    clock_links += kind == "clock_link"
clock_cells = {"trunk": 0, "node": 0, "tap": 0}
for kind, label, detail, coordinates in rows:
    if kind != "clock_cell":
        continue
    centre = pya.DBox(*coordinates).center()
    size = 9.0 if detail == "tap" else 11.0
    marker = pya.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size)
    insert(tap_layer if detail == "tap" else node_layer, marker)
    insert(halo_layer, marker.enlarged(4, 4))
    clock_cells[detail] += 1

# ---- pins by edge, with the data flow ---------------------------------------------------------------
# Pins of one edge closer than 30 um form a group with one label.
PIN_LENGTH = 14.0
pins = {"west": [], "east": [], "north": [], "south": []}
for kind, label, detail, coordinates in rows:
    if kind == "pin":
        pins[detail].append((label, pya.DBox(*coordinates)))


def pin_marker(edge, box):
    centre = box.center()
    half = max(box.width(), box.height(), 2.4) / 2
    if edge == "west":
        return pya.DBox(die.left - PIN_LENGTH, centre.y - half, die.left, centre.y + half)
    if edge == "east":
        return pya.DBox(die.right, centre.y - half, die.right + PIN_LENGTH, centre.y + half)
    if edge == "south":
        return pya.DBox(centre.x - half, die.bottom - PIN_LENGTH, centre.x + half, die.bottom)
    return pya.DBox(centre.x - half, die.top, centre.x + half, die.top + PIN_LENGTH)


def group_name(names):
    """s_axis_tdata[31:30] for one bus, the names for two ports, else a common stem and a count."""
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    if len(buses) == 1:
        (base, bits), = buses.items()
        return base + ("[%d:%d]" % (max(bits), min(bits)) if len(bits) > 1 else "[%d]" % bits[0] if bits else "")
    if len(names) <= 2:
        return ", ".join(names)
    stem = names[0]
    for name in names[1:]:
        while not name.startswith(stem):
            stem = stem[:-1]
    stem = stem[:stem.rfind("_") + 1] if "_" in stem else stem
    return "%s*, %d pins" % (stem, len(names))


def pin_groups(edge):
    along = (lambda box: box.center().y) if edge in ("west", "east") else (lambda box: box.center().x)
    groups = []
    for label, box in sorted(pins[edge], key=lambda pin: along(pin[1])):
        if groups and along(box) - groups[-1][-1][0] < 30.0:
            groups[-1].append((along(box), label))
        else:
            groups.append([(along(box), label)])
    return [(group[0][0], group[-1][0], [label for _position, label in group]) for group in groups]


def arrow(x0, y0, x1, y1, shaft=8.0, head=24.0):
    """A filled arrow from (x0, y0) to (x1, y1), along x or y."""
    if y0 == y1:
        sign = 1 if x1 > x0 else -1
        base = x1 - sign * head
        points = [(x0, y0 - shaft / 2), (base, y0 - shaft / 2), (base, y0 - head / 2), (x1, y0),
                  (base, y0 + head / 2), (base, y0 + shaft / 2), (x0, y0 + shaft / 2)]
    else:
        sign = 1 if y1 > y0 else -1
        base = y1 - sign * head
        points = [(x0 - shaft / 2, y0), (x0 - shaft / 2, base), (x0 - head / 2, base), (x0, y1),
                  (x0 + head / 2, base), (x0 + shaft / 2, base), (x0 + shaft / 2, y0)]
    insert(ink_layer, pya.DPolygon([pya.DPoint(x, y) for x, y in points]))


FLOW = {"west": "pixels in", "east": "pixels out", "north": "ring in and out"}
MARGIN = 230.0
for edge in ("west", "east", "north", "south"):
    for label, box in pins[edge]:
        insert(pin_layer, pin_marker(edge, box))
    for low, high, names in pin_groups(edge):
        name = group_name(names)
        middle = (low + high) / 2
        flow = FLOW.get(edge) if len(names) > 4 else None
        if edge in ("west", "east"):
            outer = die.left - MARGIN + 12 if edge == "west" else die.right + MARGIN - 12
            inner = die.left - PIN_LENGTH - 6 if edge == "west" else die.right + PIN_LENGTH + 6
            align = "left" if edge == "west" else "right"
            if flow:
                if edge == "west":
                    arrow(outer, middle, inner, middle)
                else:
                    arrow(inner, middle, outer, middle)
                text(ink_layer, flow, outer, middle + 20, align=align)
                stem, _sep, count = name.partition(", ")
                text(ink_layer, stem, outer, middle - 20, align=align, valign="top")
                text(ink_layer, count, outer, middle - 20 - 1.6 * TEXT_HEIGHT, align=align, valign="top")
            else:
                base, _sep, bits = name.partition("[")
                lines = [base, "[" + bits] if bits else [base]
                x = die.right + PIN_LENGTH + 6 if edge == "east" else die.left - PIN_LENGTH - 6
                align = "left" if edge == "east" else "right"
                low_corner = middle < die.center().y
                if low_corner:
                    lines.reverse()
                for line_index, line in enumerate(lines):
                    offset = 0.3 * TEXT_HEIGHT + 1.6 * TEXT_HEIGHT * line_index
                    if low_corner:
                        text(ink_layer, line, x, middle + offset, align=align)
                    else:
                        text(ink_layer, line, x, middle - offset, align=align, valign="top")
        elif edge == "north":
            y = die.top + PIN_LENGTH + 10
            text(ink_layer, name, high + 20, y, valign="bottom")
            if flow:
                arrow(low - 30, y + 60, low - 30, die.top + PIN_LENGTH + 2)
                arrow(low - 60, die.top + PIN_LENGTH + 2, low - 60, y + 60)
                text(ink_layer, flow, high + 20, y + 1.6 * TEXT_HEIGHT, valign="bottom")
        else:
            y = die.bottom - PIN_LENGTH - 10
            if high > die.center().x:
                text(ink_layer, name, high, y, align="right", valign="top")
            else:
                text(ink_layer, name, low, y, valign="top")

# ---- legend and scale --------------------------------------------------------------------------------
SWATCH = 24.0
ROW = 40.0
COLUMN = (die.width() + 2 * MARGIN) / 5
legend_top = die.bottom - 110.0
x = die.left - MARGIN + 20


def entry(index, label, column_x, row, swatch=None):
    y = legend_top - 50.0 - row * ROW
    if swatch is not None:
        swatch(column_x, y)
    else:
        insert(index, pya.DBox(column_x, y - SWATCH / 2, column_x + SWATCH, y + SWATCH / 2))
    text(ink_layer, label, column_x + SWATCH + 12, y, valign="centre")


rows_used = 0
for heading, entries in COLUMNS:
    text(ink_layer, heading, x, legend_top, valign="top")
    row = 0
    for cls, label, _colour in entries:
        if cls == "spare" and not spares:
            continue
        if cls == "spare":
            entry(spare_layer, "%s (%d)" % (label, spares), x, row,
                  lambda cx, cy: insert(spare_layer, pya.DBox(cx + 3, cy - 9, cx + 21, cy + 9)))
        else:
            entry(cell_layers[cls], label, x, row)
        row += 1
    rows_used = max(rows_used, row)
    x += COLUMN

text(ink_layer, "Clock, outlines", x, legend_top, valign="top")
row = 0
for level, label, width_um in (("trunk", "clock trunk, pin to root", 9.0), ("tree", "clock tree, root to taps", 5.0)):
    if clock_links:
        label = label.split(",")[0] + " (unrouted)"
    if clock_lines[level]:
        entry(None, label, x, row,
              lambda cx, cy, w=width_um: insert(clock_layer, pya.DBox(cx, cy - w / 2, cx + SWATCH, cy + w / 2)))
        row += 1
if clock_cells["trunk"] or clock_cells["node"]:
    entry(None, "trunk buffer, tree node", x, row,
          lambda cx, cy: insert(node_layer, pya.DBox(cx + 1, cy - 11, cx + 23, cy + 11)))
    row += 1
if clock_cells["tap"]:
    entry(None, "tap buffer", x, row, lambda cx, cy: insert(tap_layer, pya.DBox(cx + 3, cy - 9, cx + 21, cy + 9)))
    row += 1
entry(None, "SRAM, pin edge", x, row, lambda cx, cy: (
    insert(macro_layer, pya.DBox(cx, cy - SWATCH / 2, cx + SWATCH, cy + SWATCH / 2)),
    insert(macro_pin_layer, pya.DBox(cx, cy + SWATCH / 2 - 6, cx + SWATCH, cy + SWATCH / 2))))
row += 1
entry(None, "ring region", x, row,
      lambda cx, cy: insert(region_layer, pya.DBox(cx, cy - SWATCH / 2, cx + SWATCH, cy + SWATCH / 2)))
row += 1
rows_used = max(rows_used, row)

scale_y = die.bottom - 45.0
scale_x = die.center().x - 250.0
for step in range(5):
    segment = pya.DBox(scale_x + 100 * step, scale_y - 6, scale_x + 100 * (step + 1), scale_y + 6)
    insert(ink_layer if step % 2 == 0 else die_layer, segment)
text(ink_layer, "500 um", scale_x + 520.0, scale_y, valign="centre")
bottom = legend_top - 50.0 - rows_used * ROW - 30.0

# ---- view -------------------------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview_index = view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for index, fill, frame, dither, line_width, line_style in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, cellview_index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = line_width
    if line_style >= 0:
        properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)

picture = pya.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + 110.0)
height = int(round(width * picture.height() / picture.width()))
view.zoom_box(picture)
view.save_image_with_options(png, width, height, 0, 2, 0, picture, False)  # noqa: F821
print("floorplan_picture: wrote %s, %d x %d px, %.2f um a pixel"
      % (png, width, height, picture.width() / width))  # noqa: F821
print("floorplan_picture: cells by class: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
print("floorplan_picture: %d trunk and %d tree wire lines, %d trunk, %d node and %d tap cells, %d spare cells"
      % (clock_lines["trunk"], clock_lines["tree"], clock_cells["trunk"], clock_cells["node"], clock_cells["tap"],
         spares))
