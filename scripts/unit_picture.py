# ============================================================================
# unit_picture.py : routed layout shaded by design unit
# ============================================================================

import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = 1000

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Units follow the specification's sections 5 and 10. The first matching
# prefix wins, so the pipeline's own parts come before the pipeline.
units = [
    ("input capture and pairing", 0x40c0ff, ("capture.", "channel_input.", "pairing.", "ch_")),
    ("crossing buffer", 0xff80ff, ("buffer.",)),
    ("header autocorrelator", 0xffa030, ("pipeline.autocorrelator.",)),
    ("acquisition and tracking loop", 0xff4040, ("pipeline.acquisition.", "pipeline.cordic.", "pipeline.loop.")),
    ("slot pipeline", 0x40e040, ("pipeline.",)),
    ("header capture and correlator bank", 0xe0e040, ("bank.",)),
    ("outputs and register port", 0x4070ff, ("registers.", "formatter.", "reg_", "tr_")),
    ("clock control and resets", 0xa060ff, ("smp_clock_controller.", "ch_clock_controller.",
                                            "smp_reset_synchronizer.", "ch_reset_synchronizer.",
                                            "overflow_synchronizer.", "scan_", "test_mode", "rst_")),
]
buffer_class = ("clock tree and repair buffers", 0xb0b0b0)
unknown_class = ("unattributed logic", 0x606060)
buffer_name = re.compile(r"^(clkbuf|clkload|hold|place|rebuffer|wire|split|input|output|"
                         r"delaybuf|load_slew|scan_clk_feed_buffer|smp_clock_root_buffer|"
                         r"ch_clock_root_buffer)")
fill_cell = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLERxp|TAP)")

macro_roles = [
    (re.compile(r"history\.g_macro\[(\d+)\]"), "history\n{}"),
    (re.compile(r"u_store\.g_macro\[(\d+)\]"), "header\nstore {}"),
    (re.compile(r"state_ram\.macro"), "state RAM"),
    (re.compile(r"buffer\.storage\.macro"), "crossing buffer\nregister file"),
]


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(units):
        if name.startswith(prefixes):
            return index
    return None


# ----------------------------------------------------------------------------
# Components and nets
# ----------------------------------------------------------------------------
components = {}
nets = []
macros = []
section = None
entry = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        entry += words
        if not entry[-1] == ";":
            continue
        name = entry[1].replace("\\", "")
        if section == "COMPONENTS":
            if "PLACED" in entry or "FIXED" in entry:
                at = entry.index("PLACED") if "PLACED" in entry else entry.index("FIXED")
                components[name] = (entry[2], int(entry[at + 2]), int(entry[at + 3]), entry[at + 5])
        else:
            end = entry.index("+") if "+" in entry else len(entry) - 1
            pins = [entry[index + 1].replace("\\", "")
                    for index in range(2, end) if entry[index] == "(" and entry[index + 1] != "PIN"]
            nets.append((name, pins))
        entry = []
if not components or not nets:
    sys.exit(f"unit_picture: {def_file} holds no placed components or no nets")

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------
# Synthesis keeps hierarchical names only on flip-flops and named wires, so
# most gates are called _123456_. A gate takes the unit that most of its
# hierarchically named nets and named neighbours belong to, and gates left
# over take their neighbours' units over a few passes.
label = {}
for name, (cell, _, _, _) in components.items():
    if fill_cell.match(cell) or cell.startswith("fake"):
        continue
    if buffer_name.match(name):
        label[name] = "buffer"
    else:
        label[name] = unit_of(name)

votes = {name: Counter() for name, unit in label.items() if unit is None}
small_nets = [(name, [pin for pin in pins if pin in label]) for name, pins in nets if len(pins) <= 24]
for net, pins in small_nets:
    net_unit = unit_of(net)
    named = Counter(label[pin] for pin in pins if isinstance(label[pin], int))
    for pin in pins:
        if pin in votes:
            if net_unit is not None:
                votes[pin][net_unit] += 2
            votes[pin].update(named)
for name, counter in votes.items():
    if counter:
        label[name] = counter.most_common(1)[0][0]

for _ in range(4):
    open_cells = {name: Counter() for name, unit in label.items() if unit is None}
    if not open_cells:
        break
    for net, pins in small_nets:
        known = Counter(label[pin] for pin in pins if isinstance(label[pin], int))
        for pin in pins:
            if pin in open_cells:
                open_cells[pin].update(known)
    for name, counter in open_cells.items():
        if counter:
            label[name] = counter.most_common(1)[0][0]

# ----------------------------------------------------------------------------
# Layout of shaded cells and signal routing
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

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox().to_dtype(layout.dbu)
layer_names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
if "OUTLINE" not in layer_names:
    sys.exit(f"unit_picture: {def_file} read without cell outlines")
sizes = {cell.name: cell.bbox_per_layer(layer_names["OUTLINE"]).to_dtype(layout.dbu)
         for cell in layout.each_cell()}

# Only the top cell's own shapes, the signal wires, stay; cell views would
# cover the picture and supply straps sit in the .SUPPLY layers.
top.clear_insts()
wire_layers = [layer_names[f"M{level}"] for level in range(4, 8) if f"M{level}" in layer_names]

classes = [(name, colour) for name, colour, _ in units] + [buffer_class, unknown_class]
class_layers = [layout.layer(100 + index, 0) for index in range(len(classes))]
macro_layer = layout.layer(200, 0)
frame_layer = layout.layer(202, 0)
text_layer = layout.layer(201, 0)
counts = Counter()


def placed_box(cell, x, y, orient):
    size = sizes.get(cell)
    if size is None or size.empty():
        sys.exit(f"unit_picture: no LEF view of {cell}")
    along, across = size.width(), size.height()
    if orient.lstrip("F") in ("E", "W"):
        along, across = across, along
    x, y = x * layout.dbu, y * layout.dbu
    return db.DBox(x, y, x + along, y + across)


for name, (cell, x, y, orient) in components.items():
    if cell.startswith("fake"):
        box = placed_box(cell, x, y, orient)
        top.shapes(macro_layer).insert(box)
        role = next((text.format(*match.groups()) for pattern, text in macro_roles
                     for match in [pattern.search(name)] if match), cell)
        # A label wider than its macro stands east of it
        lines = role.split("\n")
        narrow = box.width() < 1.8 * max(len(line) for line in lines)
        x = box.right + 1 if narrow else box.center().x
        for row, line in enumerate(lines):
            text = db.DText(line, db.DTrans(db.DVector(x, box.center().y + 2.5 * (len(lines) - 1) - 5 * row)))
            text.halign = db.HAlign.HAlignLeft if narrow else db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
        continue
    if name not in label:
        continue
    unit = label[name]
    index = len(units) if unit == "buffer" else len(units) + 1 if unit is None else unit
    counts[index] += 1
    top.shapes(class_layers[index]).insert(placed_box(cell, x, y, orient))

if sum(counts.values()) == 0:
    sys.exit(f"unit_picture: {def_file} holds no standard cells")

# Legend
top.shapes(frame_layer).insert(die)
rows = (len(classes) + 1) // 2
for index, (name, _) in enumerate(classes):
    x = die.left + (index // rows) * die.width() / 2
    y = die.bottom - 12 - 8 * (index % rows)
    top.shapes(class_layers[index]).insert(db.DBox(x, y, x + 5, y + 5))
    top.shapes(text_layer).insert(db.DText(f"{name}, {counts[index]} cells", db.DTrans(db.DVector(x + 8, y + 1))))
top.shapes(text_layer).insert(db.DText(f"{os.path.basename(def_file)}: {sum(counts.values())} cells by unit, "
                                       f"signal routing M4 to M7",
                                       db.DTrans(db.DVector(die.left, die.top + 3))))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# A sparse stipple keeps the routing light over the cells. Layers later in
# the view's list are drawn over earlier ones.
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(index, colour, pattern):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 0 if pattern != 1 else 2
    view.insert_layer(view.end_layers(), node)


for index, (_, colour) in enumerate(classes):
    show(class_layers[index], colour, 0)
for index in wire_layers:
    show(index, 0x607890, 2)
show(frame_layer, 0x808080, 1)
show(macro_layer, 0xffffff, 1)
show(text_layer, 0xffffff, 1)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = db.DBox(die.left - 3, die.bottom - 14 - 8 * rows, die.right + 3, die.top + 10)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png_file, width, height, 0, 2, 0, box, False)

print("unit_picture: " + ", ".join(f"{name} {counts[index]}" for index, (name, _) in enumerate(classes)))
print(f"unit_picture: {png_file} {width} x {height} from {def_file}")
