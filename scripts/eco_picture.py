# Metal change picture
import math
import os
import sys

import klayout.db as db

from picture_view import styled_view

dump = os.environ["PICTURE_DUMP"]
output = os.environ["PICTURE_OUTPUT"]
title = os.environ.get("PICTURE_TITLE", "")
DIE_PIXELS = 330
PANEL_PIXELS = 1150
CELL_KINDS = ("flop", "gate", "diode", "tie")
FIELDS = {"die": 6, "core": 6, "macro": 6, "regfile": 6, "group": 6, "new": 7, "joined": 7, "end": 3,
          "flop": 8, "gate": 8, "diode": 8, "tie": 8}


def fail(message):
    print(f"FAIL eco_picture: {message}")
    sys.exit(1)


# Read the dump
# Its last line counts the lines above it, so a dump cut short at a line
# break is caught too.
try:
    with open(dump) as f:
        text = f.read().splitlines()
except OSError as error:
    fail(f"cannot read {dump} ({error.strerror})")
except UnicodeDecodeError:
    fail(f"cannot read {dump} (not text)")
rows = []
ended = False
for number, line in enumerate(text, 1):
    fields = line.split()
    kind = fields[0] if fields else ""
    if ended or FIELDS.get(kind) != len(fields):
        fail(f"{dump}:{number}: cannot read '{line.strip()}'")
    if kind == "end":
        if fields[2] != str(number - 1):
            fail(f"{dump}:{number}: the end line counts {fields[2]} lines, the dump holds {number - 1}")
        ended = True
        continue
    try:
        box = db.DBox(*(float(value) for value in fields[-4:]))
    except ValueError:
        fail(f"{dump}:{number}: cannot read '{line.strip()}'")
    rows.append((kind, fields[1], fields[2:-4], box))
if not ended:
    fail(f"{dump} stops after {len(text)} lines without its end line")
counts = {}
for kind, *_rest in rows:
    counts[kind] = counts.get(kind, 0) + 1
for needed in ("die", "core", "regfile", "macro", "group", "new"):
    if needed not in counts:
        fail(f"the dump holds no {needed} object")
if not any(kind in counts for kind in CELL_KINDS):
    fail("the dump holds no used spare")
die = next(box for kind, _name, _extra, box in rows if kind == "die")
cells = [(kind, name, extra, box) for kind, name, extra, box in rows if kind in CELL_KINDS]
new_nets = {name for kind, name, _extra, _box in rows if kind == "new"}
joined_nets = {name for kind, name, _extra, _box in rows if kind == "joined"}
print(f"eco_picture: {len(cells)} used spares, {len(new_nets)} new nets in {counts['new']} segments, "
      f"{len(joined_nets)} joined nets in {counts.get('joined', 0)} segments")

# Styles: kind, legend text, fill, frame, hollow, frame width
STYLES = [
    ("die", "die and core", 0xFFFFFF, 0x000000, True, 2),
    ("core", None, 0xFFFFFF, 0x808080, True, 1),
    ("macro", "SRAM macro", 0xE4E4E4, 0xB0B0B0, False, 1),
    ("group", "spare group", 0x7A88A8, 0x5A6888, False, 1),
    ("source", "spare group drawn from", 0xDCE3F0, 0x1B2A49, False, 1),
    ("regfile", "register file cells", 0xB8860B, 0xB8860B, True, 2),
    ("zoom", "metal change", 0xD62728, 0xD62728, True, 2),
    ("frame", None, 0xFFFFFF, 0x404040, True, 1),
]
CELL_STYLES = [
    ("flop", "spare flip-flop", 0xF08C00, 0x8A4F00),
    ("gate", "spare gate", 0x202020, 0x000000),
    ("diode", "spare diode", 0x8C564B, 0x4A2A22),
    ("tie", "revision spare tie", 0xE04FB0, 0x7A1060),
]
LAYER_COLOURS = {"Metal1": 0x505050, "Metal2": 0x1F5FD0, "Metal3": 0x1E9E3A, "Metal4": 0xD62728,
                 "Metal5": 0x17A2B8, "TopMetal1": 0x9467BD, "TopMetal2": 0x7F7F00}


def lighter(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + 0.62 * (255 - value)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Wires go under the cells, joined nets under new ones
wire_layers = sorted({extra[0] for kind, _name, extra, _box in rows if kind in ("new", "joined")},
                     key=lambda name: list(LAYER_COLOURS).index(name) if name in LAYER_COLOURS else 99)
for name in wire_layers:
    if name not in LAYER_COLOURS:
        fail(f"the dump names layer {name}, which has no colour")
for prefix, tone in (("joined", lighter), ("new", lambda colour: colour)):
    for name in wire_layers:
        STYLES.append((f"{prefix}_{name}", None, tone(LAYER_COLOURS[name]), tone(LAYER_COLOURS[name]), False, 0))
for kind, text, fill, frame in CELL_STYLES:
    STYLES.append((kind, text, fill, frame, False, 1))
for kind in ("die", "core", "regfile"):
    frame = next(style[3] for style in STYLES if style[0] == kind)
    STYLES.append((kind + "_line", None, frame, frame, False, 0))
STYLES.append(("leader", None, 0x606060, 0x606060, False, 0))
STYLES.append(("label_back", None, 0xFFFFFF, 0xFFFFFF, False, 0))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_picture")
layers = {kind: layout.layer(index + 1, 0, kind) for index, (kind, *_rest) in enumerate(STYLES)}
text_layer = layout.layer(200, 0, "text")


def to_db(box):
    return db.Box(box.to_itype(layout.dbu))


def add(kind, shape):
    if isinstance(shape, db.DBox):
        shape = to_db(shape)
    else:
        shape = shape.to_itype(layout.dbu)
    top.shapes(layers[kind]).insert(shape)


def label(text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    item = db.DText(text, db.DTrans(x, y))
    item.halign = halign
    item.valign = valign
    top.shapes(text_layer).insert(item)


# Size the die panel and the zoomed panel in um per pixel
# Labels are drawn in a fixed font of about 8 by 12 pixels, so distances that
# they need are given in pixels and scaled.
scale = die.width() / DIE_PIXELS
CHAR = 8 * scale
LINE = 12 * scale


def grown(box, pixels):
    least = pixels * scale
    width = max(box.width(), least)
    height = max(box.height(), least)
    middle = box.center()
    return db.DBox(middle.x - width / 2, middle.y - height / 2, middle.x + width / 2, middle.y + height / 2)


# Draw the whole die
source_groups = {extra[1] for _kind, _name, extra, _box in cells if extra[1] != "revision"}
for kind, name, _extra, box in rows:
    if kind in ("die", "core", "macro"):
        add(kind, box)
    elif kind == "group":
        add("source" if name in source_groups else "group", grown(box, 4))

# Choose the zoomed window around the used cells and their new wires
change = db.DBox()
for kind, _name, _extra, box in rows:
    if kind in CELL_KINDS or kind == "new":
        change += box
window = change.enlarged(30, 30)
add("zoom", window.enlarged(3 * scale, 3 * scale))

# Place the zoomed panel right of the die
magnification = PANEL_PIXELS * scale / window.width()
panel = db.DBox(die.right + 50 * scale, 0, die.right + 50 * scale + PANEL_PIXELS * scale, 0)
panel.top = die.top
panel.bottom = die.top - window.height() * magnification
zoom = db.DCplxTrans(magnification, 0, False, panel.left - window.left * magnification,
                     panel.top - window.top * magnification)
add("frame", panel)


# Draw the part of an outline inside the window as lines
# A clipped box would show the window's edges as its own.
def outline(kind, box, pixels):
    edges = db.Region(to_db(box)).edges() & db.Region(to_db(window))
    for edge in edges.each():
        line = db.DPath([zoom * edge.p1.to_dtype(layout.dbu), zoom * edge.p2.to_dtype(layout.dbu)], pixels * scale)
        add(kind + "_line", line)


# Draw a wire segment as its centre line
def centre_line(kind, layer_name, box, pixels):
    shown = zoom * (box & window)
    middle = shown.center()
    if shown.width() >= shown.height():
        points = [db.DPoint(shown.left, middle.y), db.DPoint(shown.right, middle.y)]
    else:
        points = [db.DPoint(middle.x, shown.bottom), db.DPoint(middle.x, shown.top)]
    add(f"{kind}_{layer_name}", db.DPath(points, pixels * scale))
    return points


# Copy the objects in the window into the panel
# Every cell, wire and label is also marked on a grid of pixels, so
# that the cell labels can be placed clear of them.
GRID = scale
occupied = {}


def mark(box, weight):
    for column in range(math.floor(box.left / GRID), math.floor(box.right / GRID) + 1):
        for row in range(math.floor(box.bottom / GRID), math.floor(box.top / GRID) + 1):
            occupied[(column, row)] = max(occupied.get((column, row), 0), weight)


def cost(box):
    total = 0
    for column in range(math.floor(box.left / GRID), math.floor(box.right / GRID) + 1):
        for row in range(math.floor(box.bottom / GRID), math.floor(box.top / GRID) + 1):
            total += occupied.get((column, row), 0)
    return total


for kind, name, extra, box in rows:
    if not box.overlaps(window):
        continue
    if kind in ("die", "core", "regfile"):
        outline(kind, box, 2)
    elif kind == "macro":
        add("macro", zoom * (box & window))
    elif kind == "group" and name in source_groups:
        shown = grown(zoom * (box & window), 6)
        add("source", shown)
        mark(shown, 100)
for kind in ("joined", "new"):
    for row_kind, _name, extra, box in rows:
        if row_kind == kind and box.overlaps(window):
            points = centre_line(kind, extra[0], box, 3 if kind == "new" else 2)
            mark(db.DBox(points[0], points[1]).enlarged(scale, scale), 3 if kind == "new" else 1)
for kind, _name, _extra, box in cells:
    shown = grown(zoom * box, 6)
    add(kind, shown)
    mark(shown.enlarged(2 * scale, 2 * scale), 100)


# Place a label on the candidate box that covers the fewest wires
# A box that covers a cell, a label or a leader is refused, and so is one
# whose leader would cross them, unless no other box is left. The score adds
# the leader's length and a charge for a box over a cell still to be
# labelled, whose leader it would block.
def place(text, candidates):
    width = CHAR * len(text) + 4 * scale
    height = LINE + 2 * scale
    best = None
    for corner, leader in candidates(width, height):
        box = db.DBox(corner.x, corner.y, corner.x + width, corner.y + height)
        if not panel.contains(box.p1) or not panel.contains(box.p2):
            continue
        total = cost(box)
        if total >= 100:
            continue
        crossing = False
        length = 0
        if leader is not None:
            path = db.DBox(leader[0], leader[1]).enlarged(scale / 2, 0)
            length = path.height()
            path.bottom += 5 * scale
            path.top -= 5 * scale
            crossing = path.height() > 0 and cost(path) >= 100
        blocked = sum(1 for point in waiting
                      if box.left <= point.x <= box.right and abs(box.center().y - point.y) < 300 * scale)
        score = (crossing, length / scale + total + 200 * blocked)
        if best is None or score < best[0]:
            best = (score, box, leader)
    if best is None:
        fail(f"no room for the label {text}")
    _score, box, leader = best
    mark(box.enlarged(scale, scale), 100)
    add("label_back", box)
    label(text, box.center().x, box.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    if leader is not None:
        mark(db.DBox(leader[0], leader[1]).enlarged(scale / 2, 0), 100)
        add("leader", db.DPath(list(leader), scale))


# Stack a cell's label above or below it on a vertical leader
# The label starts at the leader, ends at it or is centred on it. Cells are
# labelled from right to left, so the leftmost label of a row sits highest
# and no leader crosses a label.
def cell_candidates(shown):
    def candidates(width, height):
        middle = shown.center().x
        for step in range(24):
            for direction in (1, -1):
                edge = shown.top if direction > 0 else shown.bottom
                near = edge + direction * (8 + step * 16) * scale
                bottom = near if direction > 0 else near - height
                for left in (middle - 2 * scale, middle + 2 * scale - width, middle - width / 2):
                    yield db.DPoint(left, bottom), (db.DPoint(middle, edge), db.DPoint(middle, near))
    return candidates


# Put a group's label beside its strip, or above or below it
def group_candidates(shown):
    def candidates(width, height):
        middle = shown.center().y - height / 2
        yield db.DPoint(shown.left - 6 * scale - width, middle), None
        yield db.DPoint(shown.right + 6 * scale, middle), None
        for step in range(16):
            for left in (shown.left, shown.right - width, shown.left - width, shown.right):
                yield db.DPoint(left, shown.top + (4 + step * 16) * scale), None
                yield db.DPoint(left, shown.bottom - (4 + step * 16) * scale - height), None
    return candidates


# Put the register file's label inside its outline along an edge
def regfile_candidates(shown):
    def candidates(width, height):
        for step in range(0, 60):
            inset = 6 * scale
            yield db.DPoint(shown.left + inset + step * 8 * scale, shown.top - inset - height), None
            yield db.DPoint(shown.left + inset + step * 8 * scale, shown.bottom + inset), None
            yield db.DPoint(shown.left + inset, shown.top - inset - height - step * 8 * scale), None
    return candidates


# Label each used cell with its short name
# Spare names lose their spare_ and group prefix (spare_24_a21o_1_1 is
# a21o_1_1) and revision ties their hierarchy.
def short_name(kind, name, group):
    if kind == "tie":
        return name.split(".")[-1]
    return name.removeprefix(f"spare_{group}_")


waiting = [(zoom * box).center() for _kind, _name, _extra, box in cells]
for kind, name, extra, box in sorted(cells, key=lambda cell: -cell[3].center().x):
    waiting.remove((zoom * box).center())
    place(short_name(kind, name, extra[1]), cell_candidates(grown(zoom * box, 6)))
for kind, name, _extra, box in rows:
    if kind == "group" and name in source_groups:
        place(f"group {name}", group_candidates(grown(zoom * (box & window), 6)))
    elif kind == "regfile" and box.overlaps(window):
        place("register file", regfile_candidates(zoom * (box & window)))

# Title the panels
label(f"metal change, {window.width():.0f} x {window.height():.0f} um at ({window.left:.0f}, {window.bottom:.0f})",
      panel.left, panel.top + 6 * scale)
label(title or f"die, {die.width():.0f} x {die.height():.0f} um", die.left, die.top + 6 * scale)

# Put the legend below the die
legend_x = die.left
legend_y = die.bottom - 30 * scale
for kind, text, *_rest in STYLES:
    if text is None or (kind in CELL_KINDS and kind not in counts):
        continue
    add(kind, db.DBox(legend_x, legend_y - 5 * scale, legend_x + 24 * scale, legend_y + 5 * scale))
    label(text, legend_x + 34 * scale, legend_y - 6 * scale)
    legend_y -= 22 * scale
legend_y -= 8 * scale
label("wires: new, existing net joined", legend_x, legend_y - 6 * scale)
legend_y -= 22 * scale
for name in wire_layers:
    for offset, prefix in ((0, "new"), (30, "joined")):
        start = db.DPoint(legend_x + offset * scale, legend_y)
        width = (3 if prefix == "new" else 2) * scale
        add(f"{prefix}_{name}", db.DPath([start, start + db.DVector(24 * scale, 0)], width))
    label(name, legend_x + 64 * scale, legend_y - 6 * scale)
    legend_y -= 22 * scale

# Count the change under the legend
legend_y -= 12 * scale
lines = [f"{len(cells)} used spares:"]
for kind, text, *_rest in CELL_STYLES:
    if kind in counts:
        lines.append(f"  {counts[kind]} {text}s")
lines += [f"{len(new_nets)} new nets", f"{len(joined_nets)} existing nets joined"]
for text in lines:
    label(text, legend_x, legend_y)
    legend_y -= 18 * scale

# Draw
view = styled_view(layout, layers, STYLES, text_layer)

# Fit both panels and the legend into the picture
margin = 12 * scale
area = db.DBox(die.left - margin, min(panel.bottom, legend_y) - margin, panel.right + margin, die.top + 24 * scale)
width = round(area.width() / scale)
height = round(area.height() / scale)
view.zoom_box(area)
view.save_image(output, width, height)
print(f"eco_picture: zoomed on ({window.left:.0f}, {window.bottom:.0f}) to ({window.right:.0f}, {window.top:.0f}) um")
print(f"eco_picture: wrote {output}, {width} x {height} pixels, from {dump}")
