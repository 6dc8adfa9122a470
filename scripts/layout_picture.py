# Layout picture: macros, pads and the logic regions of each unit
# Reads the dump that scripts/layout_picture.tcl writes from a database and
# draws, with KLayout, the die and core outlines, the pads, each SRAM macro
# with its name, the region of each unit's flip-flops in its own colour with
# the unit's name, the other logic cells in light grey and the clock-tree cells
# in black. Routing, power grid and fill are left out, so that they cover
# nothing.
import os
import sys

import klayout.db as db
import klayout.lay as lay

dump = os.environ["PICTURE_DUMP"]
output = os.environ["PICTURE_OUTPUT"]
title = os.environ.get("PICTURE_TITLE", "")

# Colour of each unit's flip-flop region; a unit not named here is drawn in
# the colour of "other"
UNIT_COLOURS = {
    "u_rx_port": 0x1F77B4,
    "u_decoder": 0xD62728,
    "u_band_buffer": 0x2CA02C,
    "u_transposer": 0x9467BD,
    "u_rr_filter": 0x8C564B,
    "u_base_encoder": 0xE377C2,
    "u_diff_encoder": 0xFF7F0E,
    "u_out_merge": 0x17BECF,
    "g_band": 0xFFD700,
    "collars": 0x7F7F7F,
    "other": 0x6B8E23,
}
COLLARS = {"u_base_collar", "u_decoder_collar", "u_table_collar", "u_diff_collar", "u_mbist_ctrl"}

# Read the dump
rows = []
with open(dump) as f:
    for number, line in enumerate(f, 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"layout_picture: {dump}:{number}: cannot read '{line.strip()}'")
        kind, group = fields[0], fields[1]
        x0, y0, x1, y1 = (float(v) for v in fields[2:])
        rows.append((kind, group, x0, y0, x1, y1))
kinds = {row[0] for row in rows}
for needed in ("die", "core", "macro", "pad", "reg", "logic"):
    if needed not in kinds:
        sys.exit(f"layout_picture: the dump holds no {needed} object")

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")


def um_box(x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


# Collect the shapes of each group in a region
regions = {}


def add(key, box):
    regions.setdefault(key, db.Region()).insert(box)


units = {}
macros = []
for kind, group, x0, y0, x1, y1 in rows:
    box = um_box(x0, y0, x1, y1)
    if kind in ("die", "core"):
        add(kind, box)
    elif kind == "macro":
        add("macro", box)
        macros.append((group, box))
    elif kind == "pad":
        add("pad", box)
    elif kind == "clock":
        add("clock", box)
    elif kind == "logic":
        add("logic", box)
    elif kind == "reg":
        unit = group if group in UNIT_COLOURS else ("collars" if group in COLLARS else "other")
        add(("reg", unit), box)
        units[unit] = units.get(unit, 0) + 1
    else:
        sys.exit(f"layout_picture: unknown kind {kind}")

# Grow each unit's flip-flops into a region: close gaps of up to 16 um
um = round(1 / layout.dbu)
order = []


def layer_for(name, region):
    index = layout.layer(len(order) + 1, 0, name)
    top.shapes(index).insert(region)
    order.append(name)
    return index


die_layer = layer_for("die", regions["die"])
core_layer = layer_for("core", regions["core"])
logic_layer = layer_for("logic", regions["logic"].sized(2 * um).merged())
unit_layers = {}
for unit in UNIT_COLOURS:
    if ("reg", unit) not in regions:
        continue
    region = regions[("reg", unit)].sized(8 * um).merged().sized(-4 * um)
    unit_layers[unit] = layer_for(unit, region)
clock_layer = layer_for("clock", regions["clock"]) if "clock" in regions else None
macro_layer = layer_for("macro", regions["macro"])
pad_layer = layer_for("pad", regions["pad"])

# Name each macro and each unit at the middle of its largest region
text_layer = layout.layer(100, 0, "names")
for name, box in macros:
    # u_core.g_band[0].u_sram.macro is "band SRAM 0", u_core.u_diff_sram.macro
    # is "diff SRAM"
    parts = name.replace("\\", "").split(".")
    owner = parts[-2] if parts[-2] != "u_sram" else parts[-3]
    label = owner.replace("u_", "").replace("_sram", "").replace("g_band[", "band ").replace("]", "") + " SRAM"
    top.shapes(text_layer).insert(db.Text(label, db.Trans(box.center().x - 60 * um, box.center().y)))
for unit, index in unit_layers.items():
    region = db.Region(top.begin_shapes_rec(index))
    largest = max(region.each_merged(), key=lambda polygon: polygon.area())
    centre = largest.bbox().center()
    label = unit.replace("u_", "").replace("g_band", "band collars").replace("other", "ports and control")
    top.shapes(text_layer).insert(db.Text(label, db.Trans(centre.x - 30 * um, centre.y)))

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


def style(index, fill, frame, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


style(die_layer, 0xFFFFFF, 0x000000, 1, 2)
style(core_layer, 0xF7F7F7, 0x606060, 0, 1)
style(logic_layer, 0xD0D0D0, 0xD0D0D0, 0, 0)
for unit, index in unit_layers.items():
    style(index, UNIT_COLOURS[unit], UNIT_COLOURS[unit], 0, 1)
if clock_layer is not None:
    style(clock_layer, 0x000000, 0x000000, 0, 0)
style(macro_layer, 0xA9BCD8, 0x1B2A49, 0, 2)
style(pad_layer, 0x808080, 0x404040, 0, 1)
text_node = lay.LayerPropertiesNode()
text_node.source = "100/0@1"
text_node.frame_color = 0x000000
view.insert_layer(view.end_layers(), text_node)
view.zoom_fit()
view.save_image(output, 900, 850)
summary = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
print(f"layout_picture: {len(macros)} macros, flip-flops by unit: {summary}")
print(f"layout_picture: wrote {output} from {dump} {title}")
