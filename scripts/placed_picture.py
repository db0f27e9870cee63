# Picture of a placed database from its DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
lefs = os.environ["PICTURE_LEFS"].split()

# Read the DEF with the technology and cell abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Save at 1000 px across
box = view.cellview(index).cell.dbbox().enlarged(1.0, 1.0)
width = 1000
height = max(100, int(width * box.height() / box.width()))
view.save_image_with_options(png_file, width, height, 0, 0, 0, box, False)
print(f"picture: wrote {png_file}, {width} x {height} px")
