# ============================================================================
# congestion_picture.py : heat map of global-route usage
# ============================================================================

import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

csv_file, def_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
width = 1000

# ----------------------------------------------------------------------------
# Usage per gcell
# ----------------------------------------------------------------------------
# The routing heat map holds one row per gcell that has any demand, with its
# corners in microns and its usage in percent of capacity.
tiles = []
with open(csv_file, newline="") as handle:
    reader = csv.reader(handle)
    header = [name.strip() for name in next(reader, [])]
    if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) != 5:
        sys.exit(f"congestion_picture: {csv_file}: unexpected columns {header}")
    for number, row in enumerate(reader, start=2):
        try:
            tiles.append(tuple(float(value) for value in row))
        except ValueError:
            sys.exit(f"congestion_picture: {csv_file} line {number} unparsed: {row}")
if not tiles:
    sys.exit(f"congestion_picture: {csv_file} holds no usage")

# ----------------------------------------------------------------------------
# Die and macros
# ----------------------------------------------------------------------------
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
macro_sizes = {}
for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"):
    with open(os.path.join(lef_dir, name + ".lef")) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    macro_sizes[name] = (float(size.group(1)), float(size.group(2)))

die = None
macros = []
units = 1000.0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("NETS"):
            break
        else:
            match = re.match(r"\s*- (\S+) (fake\w+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                along, across = macro_sizes[match.group(2)]
                if match.group(5).lstrip("F") in ("E", "W"):
                    along, across = across, along
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append(db.DBox(x, y, x + along, y + across))
if die is None:
    sys.exit(f"congestion_picture: {def_file} has no die area")

# Macro blockages fill the gcells over and beside the macros, so the
# worst gcell among the cells is given as well.
def centre(tile):
    return db.DPoint((tile[0] + tile[2]) / 2, (tile[1] + tile[3]) / 2)


worst = max(tiles, key=lambda tile: tile[4])
open_tiles = [tile for tile in tiles if not any(box.contains(centre(tile)) for box in macros)]
worst_open = max(open_tiles, key=lambda tile: tile[4]) if open_tiles else worst

# ----------------------------------------------------------------------------
# Layout of coloured gcells
# ----------------------------------------------------------------------------
# Ten steps of 10% and an eleventh for full gcells
steps = [0x203080, 0x2050c0, 0x2080e0, 0x20b0c0, 0x30c080, 0x70d040,
         0xc0d020, 0xf0c020, 0xf09020, 0xf05020, 0xff00ff]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
step_layers = [layout.layer(index + 1, 0) for index in range(len(steps))]
frame_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
mark_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)

for x0, y0, x1, y1, usage in tiles:
    step = min(len(steps) - 1, max(0, int(usage // 10)))
    top.shapes(step_layers[step]).insert(db.DBox(x0, y0, x1, y1))
top.shapes(frame_layer).insert(die)
for box in macros:
    top.shapes(macro_layer).insert(box)

# Worst gcells
for tile in (worst, worst_open):
    top.shapes(mark_layer).insert(db.DBox(tile[0] - 1.5, tile[1] - 1.5, tile[2] + 1.5, tile[3] + 1.5))
summary = (f"global-route usage: maximum {worst[4]:.1f}% at ({centre(worst).x:.1f}, {centre(worst).y:.1f}), "
           f"among cells {worst_open[4]:.1f}% at ({centre(worst_open).x:.1f}, {centre(worst_open).y:.1f}) um")
top.shapes(text_layer).insert(db.DText(summary, db.DTrans(db.DVector(die.left, die.top + 4))))

# Colour bar
bar_x = die.right + 8
bar_step = die.height() / len(steps)
for index in range(len(steps)):
    y = die.bottom + index * bar_step
    top.shapes(step_layers[index]).insert(db.DBox(bar_x, y, bar_x + 6, y + bar_step))
    label = f"{10 * index}%"
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(bar_x + 8, y))))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = [(step_layers[index], steps[index], 0) for index in range(len(steps))]
colours += [(frame_layer, 0x808080, 1), (macro_layer, 0xffffff, 1),
            (mark_layer, 0xffffff, 1), (text_layer, 0xffffff, 1)]
for index, colour, pattern in colours:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 2 if pattern == 1 else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.max_hier()
box = db.DBox(die.left - 3, die.bottom - 3, bar_x + 30, die.top + 10)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png_file, width, height, 0, 1, 0, box, False)
print(f"congestion_picture: {len(tiles)} gcells, {summary}")
print(f"congestion_picture: {png_file} {width} x {height}")
