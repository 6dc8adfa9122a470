# Spare-cell picture
import os
import sys

import klayout.db as db

from picture_view import styled_view

dump = os.environ["PICTURE_DUMP"]
output = os.environ["PICTURE_OUTPUT"]
title = os.environ.get("PICTURE_TITLE", "")
WIDTH = 1000


def fail(message):
    print(f"FAIL spares_picture: {message}")
    sys.exit(1)


# Read the dump
rows = []
with open(dump) as f:
    for number, line in enumerate(f, 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{dump}:{number}: cannot read '{line.strip()}'")
        try:
            box = db.DBox(*(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{dump}:{number}: cannot read '{line.strip()}'")
        rows.append((fields[0], fields[1], box))
counts = {}
for kind, _name, _box in rows:
    counts[kind] = counts.get(kind, 0) + 1
for needed in ("die", "core", "regfile", "macro", "group", "flop", "kept", "spare"):
    if needed not in counts:
        fail(f"the dump holds no {needed} object")
die = next(box for kind, _name, box in rows if kind == "die")
revision = db.DBox()
for kind, _name, box in rows:
    if kind in ("kept", "spare"):
        revision += box
print(f"spares_picture: {counts['group']} groups, {counts['flop']} flip-flops, "
      f"{counts['kept'] + counts['spare']} revision cells, {counts['macro']} macros")

# Styles: kind, legend text, fill, frame, hollow, frame width
STYLES = [
    ("die", "die and core", 0xFFFFFF, 0x000000, True, 2),
    ("core", None, 0xFFFFFF, 0x808080, True, 1),
    ("macro", "SRAM macro", 0xE4E4E4, 0xB0B0B0, False, 1),
    ("regfile", "register file cells", 0x2060C0, 0x2060C0, True, 2),
    ("group", "spare group", 0x1B2A49, 0x1B2A49, False, 1),
    ("flop", "spare flip-flop", 0xF08C00, 0xB05A00, False, 1),
    ("kept", "kept revision tie", 0x1F9E3A, 0x0B5A1C, False, 1),
    ("spare", "spare revision tie", 0xC020C0, 0x6A006A, False, 1),
    ("zoom", "zoomed area", 0xD62728, 0xD62728, True, 2),
    ("frame", None, 0xFFFFFF, 0x404040, True, 1),
]

# Outlines in the zoomed panel are drawn as lines in the outline's colour
for kind, _text, _fill, frame, _hollow, _width in STYLES[:4]:
    if kind != "macro":
        STYLES.append((kind + "_line", None, frame, frame, False, 0))

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("spares_picture")
layers = {kind: layout.layer(index + 1, 0, kind) for index, (kind, *_rest) in enumerate(STYLES)}
text_layer = layout.layer(100, 0, "text")


def to_db(box):
    return db.Box(box.to_itype(layout.dbu))


def add(kind, box):
    top.shapes(layers[kind]).insert(to_db(box))


def label(text, x, y, centred=False):
    item = db.DText(text, db.DTrans(x, y))
    if centred:
        item.halign = db.HAlign.HAlignCenter
        item.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(item)


def macro_label(name):
    # u_core.g_band[0].u_sram.macro is "band 0", u_core.u_diff_sram.macro "diff"
    parts = name.replace("\\", "").split(".")
    owner = parts[-2] if parts[-2] != "u_sram" else parts[-3]
    return owner.replace("u_", "").replace("_sram", "").replace("g_band[", "band ").replace("]", "")


# Size the main panel so that the die takes 70% of the width
# Labels are drawn in a fixed font of about 8 by 12 pixels, so distances that
# they need are given in pixels and scaled by the um per pixel.
scale = die.width() / (0.70 * WIDTH)
margin = 12 * scale
panel_width = WIDTH * scale - 2 * margin

# Grow the cells of the main panel to at least 4 pixels high
mark = 4 * scale


def grown(box):
    if box.height() >= mark:
        return box
    middle = box.center().y
    return db.DBox(box.left, middle - mark / 2, box.right, middle + mark / 2)


for kind, name, box in rows:
    if kind in ("die", "core", "macro", "regfile"):
        add(kind, box)
    elif kind in ("group", "flop"):
        add(kind, grown(box))
    if kind == "macro" and box.width() > 9 * scale * len(macro_label(name)):
        label(macro_label(name), box.center().x, box.center().y, True)

# Choose the zoomed window around the revision cells
# It takes in the nearest group and any other within 100 um of the cells,
# and is widened to the panel's 2:1 shape so that the cells keep their
# proportions.


def gap(box):
    return max(box.left - revision.right, revision.left - box.right, box.bottom - revision.top,
               revision.bottom - box.top, 0.0)


groups = sorted(((gap(box), name) for kind, name, box in rows if kind == "group"), key=lambda item: item[0])
near = [name for distance, name in groups if distance <= 100.0] or [groups[0][1]]
window = db.DBox(revision)
for kind, name, box in rows:
    if kind == "group" and name in near:
        window += box
window = window.enlarged(20, 20)
ratio = 2.0
if window.width() < ratio * window.height():
    window = window.enlarged((ratio * window.height() - window.width()) / 2, 0)
else:
    window = window.enlarged(0, (window.width() / ratio - window.height()) / 2)
add("zoom", window.enlarged(2 * scale, 2 * scale))

# Place the zoomed panel below the die
magnification = panel_width / window.width()
panel = db.DBox(die.left, 0, die.left + panel_width, window.height() * magnification)
panel.move(0, die.bottom - 40 * scale - panel.height())
zoom = db.DCplxTrans(magnification, 0, False, panel.left - window.left * magnification,
                     panel.bottom - window.bottom * magnification)
add("frame", panel)


# Draw the part of an outline inside the window as lines
# A clipped box would show the window's edges as its own.
def outline(kind, box):
    edges = db.Region(to_db(box)).edges() & db.Region(to_db(window))
    for edge in edges.each():
        line = db.DPath([zoom * edge.p1.to_dtype(layout.dbu), zoom * edge.p2.to_dtype(layout.dbu)], 2 * scale)
        top.shapes(layers[kind + "_line"]).insert(line)


# Copy the cells and outlines in the window into the panel
pairs = {}
for kind, name, box in rows:
    if not box.overlaps(window):
        continue
    if kind in ("die", "core", "regfile"):
        outline(kind, box)
        if kind == "regfile":
            shown = zoom * (box & window)
            label("register file", shown.left + 8 * scale, shown.bottom + 8 * scale)
        continue
    shown = zoom * (box & window)
    add(kind, shown)
    if kind == "macro" and shown.width() > 9 * scale * len(macro_label(name)):
        label(macro_label(name), shown.center().x, shown.center().y, True)
    if kind == "group":
        label(f"group {name}", shown.left, shown.top + 4 * scale)
    if kind in ("kept", "spare"):
        bit = name.split("_")[0]
        pairs[bit] = pairs.get(bit, db.DBox()) + shown

# Name each revision bit above its pair
for bit, box in sorted(pairs.items()):
    item = db.DText(bit, db.DTrans(box.center().x, box.top + 3 * scale))
    item.halign = db.HAlign.HAlignCenter
    item.valign = db.VAlign.VAlignBottom
    top.shapes(text_layer).insert(item)
groups_text = ("spare group " if len(near) == 1 else "spare groups ") + ", ".join(near)
label(f"revision tie cells and {groups_text}, {window.width():.0f} x {window.height():.0f} um at"
      f" ({window.left:.0f}, {window.bottom:.0f})", panel.left, panel.top + 8 * scale)
if title:
    label(title, die.left, die.top + 8 * scale)

# Put the legend right of the die
legend_x = die.right + 30 * scale
legend_y = die.top - 20 * scale
for kind, text, _fill, _frame, _hollow, _width in STYLES:
    if text is None:
        continue
    add(kind, db.DBox(legend_x, legend_y - 5 * scale, legend_x + 24 * scale, legend_y + 5 * scale))
    label(text, legend_x + 34 * scale, legend_y - 6 * scale)
    legend_y -= 26 * scale

# Count the cells under the legend
legend_y -= 20 * scale
for text in (f"{counts['group']} spare groups", f"{counts['flop']} spare flip-flops",
             f"{counts['kept'] + counts['spare']} revision tie cells"):
    label(text, legend_x, legend_y)
    legend_y -= 20 * scale

# Draw
view = styled_view(layout, layers, STYLES, text_layer)

# Fit the die, the legend and the panel into the picture
area = db.DBox(die.left - margin, panel.bottom - margin, die.left - margin + WIDTH * scale, die.top + 30 * scale)
height = round(WIDTH * area.height() / area.width())
view.zoom_box(area)
view.save_image(output, WIDTH, height)
print(f"spares_picture: zoomed on ({window.left:.0f}, {window.bottom:.0f}) to ({window.right:.0f}, {window.top:.0f}) um")
print(f"spares_picture: wrote {output} from {dump} {title}")
