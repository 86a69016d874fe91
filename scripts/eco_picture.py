# ============================================================================
# eco_picture.py : changed area of an ECO, new cells and rerouted nets
# ============================================================================
# Usage: eco_picture.py BEFORE.def AFTER.def PNG
#
# Cells and nets count as changed by the rule of compare_wires.py. The view
# is the box around them with some margin: untouched wires on M2 to M4 stay
# dim, the rerouted nets are drawn bright, and new or changed cells filled.

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_wires import cells, nets, sections  # noqa: E402

before_file, after_file, png_file = sys.argv[1:4]
width = 1000
margin = 4.0

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
before, after = sections(before_file), sections(after_file)
cells_before, cells_after = cells(before["COMPONENTS"]), cells(after["COMPONENTS"])
fill = ("FILLER", "DECAP", "TAPCELL")
changed_cells = {name for name, value in cells_after.items()
                 if cells_before.get(name) != value and not value[0].startswith(fill)}
nets_before, nets_after = nets(before["NETS"]), nets(after["NETS"])
rerouted = {name for name, (pins, routes) in nets_after.items()
            if nets_before.get(name, (None, None))[1] != routes}
if not changed_cells and not rerouted:
    sys.exit("eco_picture: nothing changed")

# ----------------------------------------------------------------------------
# Layout with net names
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
config.produce_net_names = True
config.net_property_name = "net"
options.lefdef_config = config

layout = db.Layout()
layout.read(after_file, options)
top = layout.top_cell()
layer_names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
signal_layers = [f"M{level}" for level in range(1, 8) if f"M{level}" in layer_names]
via_layers = [f"V{level}" for level in range(1, 7) if f"V{level}" in layer_names]

# Layers of the change
rerouted_layer = layout.layer(300, 0)
changed_layer = layout.layer(301, 0)
text_layer = layout.layer(302, 0)
# KLayout keeps names without DEF's escapes.
rerouted_names = {name.replace("\\", "") for name in rerouted}
area = db.Box()
for name in signal_layers + via_layers:
    for shape in top.shapes(layer_names[name]).each():
        if str(shape.property("net")) in rerouted_names:
            top.shapes(rerouted_layer).insert(shape.polygon)
            area += shape.bbox()
outline = layer_names["OUTLINE"]
for text in after["COMPONENTS"]:
    words = text.split()
    if words[1] not in changed_cells:
        continue
    x, y, orient = cells_after[words[1]][1]
    size = layout.cell(words[2]).bbox_per_layer(outline)
    along, across = size.width(), size.height()
    if orient.lstrip("F") in ("E", "W"):
        along, across = across, along
    box = db.Box(int(x), int(y), int(x) + along, int(y) + across)
    top.shapes(changed_layer).insert(box)
    area += box
if area.empty():
    sys.exit("eco_picture: the changed cells and nets have no shapes in the layout")

view_box = area.to_dtype(layout.dbu).enlarged(margin, margin)
top.shapes(text_layer).insert(db.DText(
    f"{os.path.basename(after_file)}: {len(changed_cells)} cells added or changed (red), "
    f"{len(rerouted)} nets rerouted (white); {view_box.width():.0f} x {view_box.height():.0f} um "
    f"from ({view_box.left:.0f}, {view_box.bottom:.0f})",
    db.DTrans(db.DVector(view_box.left + 0.3, view_box.top - 0.8))))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Later layers draw over earlier ones: cell outlines and the lower signal
# layers dim, then the change
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(index, colour, pattern, line_width=1):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


dim = {"M2": 0x182850, "M3": 0x184018, "M4": 0x403010}
show(layer_names["OUTLINE"], 0x505050, 1)
for name, colour in dim.items():
    show(layer_names[name], colour, 0)
show(changed_layer, 0xff3030, 0, 2)
show(rerouted_layer, 0xffffff, 0, 1)
show(text_layer, 0xffffff, 1)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.max_hier()
height = max(100, int(round(width * view_box.height() / view_box.width())))
view.save_image_with_options(png_file, width, height, 0, 2, 0, view_box, False)
print(f"eco_picture: {len(changed_cells)} cells, {len(rerouted)} nets, "
      f"area {view_box.width():.1f} x {view_box.height():.1f} um")
print(f"eco_picture: {png_file} {width} x {height} from {after_file}")
