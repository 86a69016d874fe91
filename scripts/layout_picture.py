# ============================================================================
# layout_picture.py : small PNG of a placed or routed DEF
# ============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = 800

# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef")
              for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 100
config.produce_fills = False
options.lefdef_config = config

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# Cells show as grey outlines and macros by their M4 pins and blockages.
# Supply straps and M1 would cover everything, so they are hidden. A routed
# view adds the signal layers M2 to M7.
routed = "--routed" in sys.argv
view = lay.LayoutView()
view.load_layout(def_file, options, True)

layout = view.cellview(0).layout()
colours = {"OUTLINE": 0x808080, "M4.OBS": 0xe0a000, "M4.PIN": 0xe0a000}
if routed:
    colours.update({"M2": 0x4060ff, "M3": 0x20c020, "M4": 0xe0a000,
                    "M5": 0xe04040, "M6": 0xc040c0, "M7": 0x00b0b0})
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    index = layers.current().layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    node.visible = name in colours
    if node.visible:
        node.frame_color = colours[name]
        node.fill_color = colours[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("drop-small-cells", "false")
view.max_hier()
box = layout.top_cell().bbox().to_dtype(layout.dbu)
height = max(100, int(round(width * box.height() / box.width())))
view.save_image_with_options(png_file, width, height, 0, 2, 0, box, False)
print(f"layout_picture: {png_file} {width} x {height} from {def_file}")
