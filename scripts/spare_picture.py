# ============================================================================
# spare_picture.py : placed layout with the spare-cell clusters marked
# ============================================================================
# Usage: $PYTHON_EXE scripts/spare_picture.py PLACED.def PICTURE.png

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = 800
spare_name = re.compile(r"^spare_(\d+)_")
fill_cell = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# ----------------------------------------------------------------------------
# Rows and components
# ----------------------------------------------------------------------------
rows = []
components = {}
section = None
entry = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if words[0] == "COMPONENTS":
            section = words[0]
            continue
        if section is None:
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        entry += words
        if entry[-1] != ";":
            continue
        for status in ("PLACED", "FIXED"):
            if status in entry:
                at = entry.index(status)
                components[entry[1].replace("\\", "")] = (entry[2], int(entry[at + 2]), int(entry[at + 3]), entry[at + 5])
        entry = []
if not rows or not components:
    sys.exit(f"spare_picture: {def_file} holds no rows or no placed components")

# ----------------------------------------------------------------------------
# Cell sizes from the LEF views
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
config.produce_fills = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox().to_dtype(layout.dbu)
layer_names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
if "OUTLINE" not in layer_names:
    sys.exit(f"spare_picture: {def_file} read without cell outlines")
sizes = {cell.name: cell.bbox_per_layer(layer_names["OUTLINE"]).to_dtype(layout.dbu)
         for cell in layout.each_cell()}
top.clear_insts()
top.clear()


def placed_box(cell, x, y, orient):
    size = sizes.get(cell)
    if size is None or size.empty():
        sys.exit(f"spare_picture: no LEF view of {cell}")
    along, across = size.width(), size.height()
    if orient.lstrip("F") in ("E", "W"):
        along, across = across, along
    x, y = x * layout.dbu, y * layout.dbu
    return db.DBox(x, y, x + along, y + across)


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Each cluster is one row high and a few um wide, a line of pixels at this
# scale, so it is drawn as a frame 3 um larger on every side.
cell_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
core_layer = layout.layer(102, 0)
spare_layer = layout.layer(103, 0)
frame_layer = layout.layer(104, 0)
text_layer = layout.layer(105, 0)

clusters = {}
cells = 0
for name, (cell, x, y, orient) in components.items():
    if fill_cell.match(cell):
        continue
    box = placed_box(cell, x, y, orient)
    if cell.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        continue
    match = spare_name.match(name)
    if match:
        top.shapes(spare_layer).insert(box)
        cluster = int(match.group(1))
        clusters[cluster] = clusters.get(cluster, db.DBox()) + box
    else:
        top.shapes(cell_layer).insert(box)
        cells += 1
if not clusters:
    sys.exit(f"spare_picture: {def_file} holds no spare cells")

row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
core = db.Box(min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
              max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_height)
top.shapes(core_layer).insert(db.DPath([db.DPoint(x * layout.dbu, y * layout.dbu) for x, y in
                                        ((core.left, core.bottom), (core.right, core.bottom), (core.right, core.top),
                                         (core.left, core.top), (core.left, core.bottom))], 0.4))

for cluster, box in clusters.items():
    top.shapes(frame_layer).insert(db.DPath([db.DPoint(x, y) for x, y in
                                             ((box.left - 3, box.bottom - 3), (box.right + 3, box.bottom - 3),
                                              (box.right + 3, box.top + 3), (box.left - 3, box.top + 3),
                                              (box.left - 3, box.bottom - 3))], 0.8))
    label = db.DText(str(cluster), db.DTrans(db.DVector(box.center().x, box.top + 4.5)))
    label.halign = db.HAlign.HAlignCenter
    top.shapes(text_layer).insert(label)

top.shapes(text_layer).insert(db.DText(f"{os.path.basename(def_file)}: {len(clusters)} spare clusters "
                                       f"among {cells} cells", db.DTrans(db.DVector(die.left, die.bottom - 9))))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(index, colour, pattern):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


show(cell_layer, 0x484848, 0)
show(macro_layer, 0x5070c0, 5)
show(core_layer, 0x909090, 0)
show(spare_layer, 0xff4040, 0)
show(frame_layer, 0xffd000, 0)
show(text_layer, 0xffffff, 1)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = db.DBox(die.left - 3, die.bottom - 11, die.right + 3, die.top + 8)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png_file, width, height, 0, 2, 0, box, False)
print(f"spare_picture: {len(clusters)} clusters, {sum(1 for name in components if spare_name.match(name))} spare cells")
print(f"spare_picture: {png_file} {width} x {height} from {def_file}")
