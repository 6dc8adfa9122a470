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

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(output, 900, 850)
print(f"layout_picture: wrote {output} from {source}")
