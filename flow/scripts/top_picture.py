# Picture of the placed top from its DEF
import os, sys
import klayout.db as db
import klayout.lay as lay

flow = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [flow + "asap7_tech_1x_201209.lef"] + [flow + f"asap7sc7p5t_28_{t}_1x_220121a.lef" for t in ("L", "R", "SL")] \
    + [os.environ.get("SLICE_LEF", "build/flow/rob_slice/views/rob_slice.lef")]
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_placement_blockages = False
config.macro_resolution_mode = 1
config.read_lef_with_def = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
view = lay.LayoutView()
out = os.environ.get("OUT_DIR", "build/flow/rob_top")
source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(out, "6_final.def")
picture = sys.argv[2] if len(sys.argv) > 2 else os.path.join(out, "layout.png")
view.load_layout(source, options, False)
view.max_hier()
view.add_missing_layers()
shown = {"OUTLINE": (0x3050c0, 1), "REGIONS": (0xd04040, 1),
         "M6": (0xff8000, 0), "M6.PIN": (0x000000, 0), "M5.PIN": (0x000000, 0), "M3.PIN": (0x000000, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name
    if name in shown:
        color, pattern = shown[name]
        props.visible = True
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.transparent = name == "REGIONS"
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, 1200, 260)
print("picture written", picture)
