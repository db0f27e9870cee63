# Layout picture
import os

import klayout.lay as lay

out = os.environ["OUT_DIR"]
platform = os.environ["PLATFORM_DIR"]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(out, "6_final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Show the routing layers M2 to M6 and the die outline only
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (100, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox().enlarged(1.0, 1.0)
width = 1000
height = int(width * box.height() / box.width())
view.save_image_with_options(os.path.join(out, "layout.png"), width, height, 0, 0, 0, box, False)
print(f"picture: wrote {out}/layout.png, {width} x {height} px")
