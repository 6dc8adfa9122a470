# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

source = os.environ["PICTURE_INPUT"]
output = os.environ["PICTURE_OUTPUT"]
lefs = os.environ.get("PICTURE_LEFS", "").split()

# Read the layout, with the LEF views for a DEF
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    options.lefdef_config = config
view = lay.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# Hide fill and the front-end layers of a GDS, which cover the cells
# The kit draws metal, Activ and GatPoly fill on datatype 22 and 23. Wells,
# implants, Activ, GatPoly, contacts, Metal1 and cell boundaries fill every
# row solid.
front_end = {1, 5, 6, 7, 8, 14, 31, 46, 189}
hidden = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_datatype in (22, 23) or node.source_layer in front_end:
        node.visible = False
        hidden += 1
    layers.next()
print(f"layout_picture: hid {hidden} fill and front-end layers")

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(output, 900, 850)
print(f"layout_picture: wrote {output} from {source}")
