# Clock tree picture over the floorplan
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

dump = os.environ["PICTURE_DUMP"]
output = os.environ["PICTURE_OUTPUT"]
title = os.environ.get("PICTURE_TITLE", "")

BOX_KINDS = {"core", "macro", "trunk_line", "branch_line", "port_line"}
POINT_KINDS = {"pad", "trunk", "tap", "gate", "root", "port_gate", "macro_pin", "leaf"}

# Read the dump
rows = []
with open(dump) as f:
    for number, line in enumerate(f, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        expected = 6 if kind in BOX_KINDS else 4 if kind in POINT_KINDS else 0
        if len(fields) != expected:
            sys.exit(f"clock_picture: {dump}:{number}: cannot read '{line.strip()}'")
        rows.append((kind, fields[1], [float(value) for value in fields[2:]]))
kinds = {row[0] for row in rows}
for needed in ("core", "macro", "pad", "leaf"):
    if needed not in kinds:
        sys.exit(f"clock_picture: the dump holds no {needed} object")

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_picture")
um = round(1 / layout.dbu)


def point(x, y):
    return db.Point(round(x * um), round(y * um))


# Shape each marker around its point, sizes in um
def square(x, y, size):
    return db.Polygon(db.Box(point(x - size / 2, y - size / 2), point(x + size / 2, y + size / 2)))


def diamond(x, y, size):
    half = size / 2
    return db.Polygon([point(x - half, y), point(x, y - half), point(x + half, y), point(x, y + half)])


def triangle(x, y, size):
    half = size / 2
    return db.Polygon([point(x - half, y - half * 0.8), point(x + half, y - half * 0.8), point(x, y + half)])


def circle(x, y, size):
    corners = [(x + size / 2 * math.cos(2 * math.pi * i / 16), y + size / 2 * math.sin(2 * math.pi * i / 16)) for i in range(16)]
    return db.Polygon([point(px, py) for px, py in corners])


def line(x0, y0, x1, y1, width):
    return db.Path([point(x0, y0), point(x1, y1)], round(width * um))


# Styles, in drawing order: kind, legend text, fill, frame, marker, size in um
STYLES = [
    ("core", None, 0xFFFFFF, 0x404040, None, 0),
    ("macro", "SRAM macro", 0xE3E8F0, 0xA8B4C8, None, 0),
    ("leaf", "leaf buffer", 0x9A9A9A, 0x9A9A9A, square, 9),
    ("branch_line", None, 0x3C78C8, 0x3C78C8, None, 4),
    ("port_line", None, 0xE07000, 0xE07000, None, 5),
    ("trunk_line", None, 0xB01818, 0xB01818, None, 10),
    ("port_gate", "SRAM port gate", 0xFFB040, 0xA04800, circle, 40),
    ("macro_pin", "macro clock pin", 0xE07000, 0xE07000, square, 16),
    ("root", "ungated root or clock mux", 0x8A2BE2, 0x4B0082, square, 32),
    ("gate", "datapath gate clone", 0x30B030, 0x106010, diamond, 60),
    ("trunk", "trunk buffer", 0xB01818, 0x500000, square, 34),
    ("tap", "region tap", 0x2060E0, 0x0A2A70, triangle, 70),
    ("pad", "clock pad", 0x202020, 0x000000, square, 50),
]
LINE_LEGEND = {"trunk": "trunk_line", "tap": "branch_line", "macro_pin": "port_line"}
layers = {}
for index, (kind, *_rest) in enumerate(STYLES):
    layers[kind] = layout.layer(index + 1, 0, kind)
text_layer = layout.layer(100, 0, "text")
style_of = {style[0]: style for style in STYLES}

# Place the shapes
counts = {}
for kind, _name, values in rows:
    counts[kind] = counts.get(kind, 0) + 1
    shapes = top.shapes(layers[kind])
    if kind in ("core", "macro"):
        shapes.insert(db.Box(point(values[0], values[1]), point(values[2], values[3])))
    elif kind.endswith("_line"):
        shapes.insert(line(*values, style_of[kind][5]))
    else:
        marker, size = style_of[kind][4], style_of[kind][5]
        shapes.insert(marker(values[0], values[1], size))

# Put the legend right of the core
core = next(values for kind, _name, values in rows if kind == "core")
legend_x = core[2] + 120
legend_y = core[3] - 60
step = 110
for kind, text, _fill, _frame, marker, size in reversed(STYLES[1:]):
    if text is None or kind not in counts:
        continue
    if kind == "macro":
        top.shapes(layers[kind]).insert(db.Box(point(legend_x - 30, legend_y - 25), point(legend_x + 30, legend_y + 25)))
    else:
        if kind in LINE_LEGEND:
            line_kind = LINE_LEGEND[kind]
            top.shapes(layers[line_kind]).insert(line(legend_x - 40, legend_y, legend_x + 40, legend_y, style_of[line_kind][5]))
        top.shapes(layers[kind]).insert(marker(legend_x, legend_y, size))
    top.shapes(text_layer).insert(db.Text(text, db.Trans(point(legend_x + 70, legend_y - 12))))
    legend_y -= step
if title:
    top.shapes(text_layer).insert(db.Text(title, db.Trans(point(core[0], core[3] + 40))))

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "40")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, _text, fill, frame, _marker, _size in STYLES:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "core" else 0
    node.width = 2 if kind in ("core", "tap", "gate", "trunk") else 1
    view.insert_layer(view.end_layers(), node)
text_node = lay.LayerPropertiesNode()
text_node.source = "100/0@1"
text_node.frame_color = 0x000000
view.insert_layer(view.end_layers(), text_node)

# Fit the core, the pad and the legend into a picture 900 pixels wide
# The legend's text keeps its size in pixels, about 8 a character, so the
# width that it takes is found from the picture's scale.
left = min(values[0] for _kind, _name, values in rows) - 40
bottom = min(values[1] for _kind, _name, values in rows) - 40
text_pixels = 8 * max(len(style[1]) for style in STYLES if style[1]) + 20
right = left + (legend_x + 70 - left) / (1 - text_pixels / 900)
upper = core[3] + (100 if title else 40)
height = round(900 * (upper - bottom) / (right - left))
view.zoom_box(db.DBox(left, bottom, right, upper))
view.save_image(output, 900, height)
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
print(f"clock_picture: {summary}")
print(f"clock_picture: wrote {output} from {dump} {title}")
