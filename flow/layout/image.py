# Layout picture by unit

import collections
import os
import re
import sys

import pya

# Take the level, DEF and picture from the command line (klayout -rd NAME=VALUE)
design = globals()["design"]
def_path = globals()["def_file"]
image_path = globals()["image_file"]
slice_dir = globals().get("slice_dir", "")
title = globals().get("title", design)
image_width = int(globals().get("width", "1300"))
long_wire = float(globals().get("long_wire", "50"))

# Name the units of each level in legend order, west to east along the data flow, by their instance names
level_units = {
    "lualaba_vrs": [
        ("lane receivers", "#1f3f8f", r"g_lane\[\d\]\.(?!u_buffer\.)"),
        ("elastic buffers", "#4a90e2", r"g_lane\[\d\]\.u_buffer\."),
        ("deskew", "#00a6a6", r"u_deskew\."),
        ("unpack", "#2ca02c", r"u_unpack\."),
        ("bundle copies", "#ff7f0e", r"u_weight\.g_copy\[\d\]\."),
        ("weight unit", "#b5b800", r"u_weight\."),
        ("register port", "#e377c2", r"u_regs\."),
        ("sweep tracker", "#8e5cc4", r"u_sweep\."),
        ("normalizer", "#d62728", r"u_normalizer\."),
    ],
    "vrs_slice": [
        ("input and column select", "#00a6a6", r"in_"),
        ("column sums", "#b5b800", r"(pixel_sum|weight_sum|u_sums_gate)"),
        ("bank 0", "#1f3f8f", r"g_bank\[0\]\."),
        ("bank 1", "#4a90e2", r"g_bank\[1\]\."),
        ("bank 2", "#2ca02c", r"g_bank\[2\]\."),
        ("bank 3", "#8e5cc4", r"g_bank\[3\]\."),
        ("retire outputs", "#d62728", r"(ret_|u_output_gate)"),
        ("clear and step control", "#e377c2", r"(clear_|step|ready|sts_)"),
    ],
}
units = level_units[design]

# Match the cells of no unit before the units
clock_pattern = re.compile(r"clkbuf|clkload|sram_clock_delay|.*clock_mux")
repair_pattern = re.compile(r"(rebuffer|fanout|input|output|load_slew|hold|split|wire|antenna_diode)_?\d")
fill_pattern = re.compile(r"FILLER")
lockup_pattern = re.compile(r"scan_lockup")
spare_pattern = re.compile(r"spare_")

# Netlist gates without a module in their name, and logic restructured by the repair, take their unit from the cells
# around them
glue_pattern = re.compile(r"(_\d+_|remap\d+)$")

unit_patterns = [(name, re.compile(pattern)) for name, _, pattern in units]
unit_names = {name for name, _, _ in units}
unit_colours = {name: colour for name, colour, _ in units}
other_units = [
    ("spare groups", "#ff00ff"),
    ("scan lockup latches", "#5a3a1a"),
    ("other logic", "#a0785a"),
    ("clock tree", "#000000"),
    ("repair buffers and diodes", "#5f5f5f"),
    ("fill", "#e6e6e6"),
]
unit_colours.update(other_units)
legend_units = [name for name, _, _ in units] + [name for name, _ in other_units]


def classify(name):
    if fill_pattern.match(name):
        return "fill"
    if spare_pattern.match(name):
        return "spare groups"
    if clock_pattern.match(name):
        return "clock tree"
    if repair_pattern.match(name):
        return "repair buffers and diodes"
    if lockup_pattern.match(name):
        return "scan lockup latches"
    for unit, pattern in unit_patterns:
        if pattern.match(name):
            return unit
    if glue_pattern.match(name):
        return None
    return "other logic"


# Read the cell sizes from the LEF views
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef_paths = [
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_dir, "sg13g2_sram", "lef", sram_master + ".lef"),
]
if design == "lualaba_vrs":
    lef_paths.append(os.path.join(slice_dir, "vrs_slice.lef"))

sizes = {}
for path in lef_paths:
    print(f"image: reading {path}")
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None

# Read the die, the placed components and the connections of each net from the DEF
print(f"image: reading {def_path}")
components = []
nets = []
die = None
declared = 0
units_per_micron = 1000.0
section = None
net_pins = None
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
wire_pattern = re.compile(r"(?:ROUTED|NEW)\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
wires = []
with open(def_path) as def_file:
    statement = ""
    for line in def_file:
        stripped = line.strip()
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / units_per_micron for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
            continue

        # Join a component's lines up to its semicolon
        if section == "COMPONENTS":
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = component_pattern.search(statement)
            if match is None:
                print(f"image: cannot place component: {statement.strip()}")
                sys.exit(1)
            statement = ""
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units_per_micron,
                               float(y) / units_per_micron, orient))
            continue

        # Keep the long wire segments of the routed nets
        match = wire_pattern.search(stripped)
        if match:
            x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            points = [float(value) / units_per_micron for value in (x1, y1, x2, y2)]
            if abs(points[2] - points[0]) + abs(points[3] - points[1]) >= long_wire:
                wires.append(points)

        # Keep the pins of a net, which come before its first property or its end
        if stripped.startswith("- "):
            net_pins = []
            nets.append(net_pins)
            stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
        if net_pins is None:
            continue
        head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
        for instance, _ in pin_pattern.findall(head[0]):
            if instance != "PIN":
                net_pins.append(instance.replace("\\", ""))
        if len(head) > 1:
            net_pins = None

if die is None or not components or len(components) != declared:
    print(f"image: no die area, or not all components placed, in {def_path}")
    sys.exit(1)
missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
if missing:
    print(f"image: no LEF size for {' '.join(missing)}")
    sys.exit(1)
print(f"image: {len(components)} components, {len(nets)} nets, {len(wires)} wires of {long_wire:.0f} um or more")
print(f"image: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")

# Sort the standard cells into units and set the macros apart
macros = []
unit_of = {}
for name, master, x, y, orient in components:
    if master == sram_master or master == "vrs_slice":
        macros.append((name, master))
    else:
        unit_of[name] = classify(name)

# Give each glue gate the unit that most of its neighbours have, through repair buffers too. Nets of more than 32
# pins are left out, because clock, reset and scan enable would join every unit.
neighbours = collections.defaultdict(list)
for pins in nets:
    if 2 <= len(pins) <= 32:
        for instance in pins:
            neighbours[instance].extend(other for other in pins if other != instance)
guess = {name: unit for name, unit in unit_of.items() if unit in unit_names}
open_cells = [name for name, unit in unit_of.items() if unit is None or unit == "repair buffers and diodes"]
for round_number in range(50):
    found = {}
    for name in open_cells:
        if name in guess:
            continue
        votes = collections.Counter(guess[other] for other in neighbours.get(name, ()) if other in guess)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    guess.update(found)
glue_count = 0
for name, unit in unit_of.items():
    if unit is None:
        unit_of[name] = guess.get(name, "other logic")
        glue_count += 1
print(f"image: {glue_count} glue gates placed in units by their nets in {round_number + 1} rounds")

# Draw each cell as its LEF rectangle on the layer of its unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {}
for index, name in enumerate(legend_units):
    layers[name] = layout.layer(100 + index, 0)
macro_layer = layout.layer(10, 0)
macro_frame_layer = layout.layer(11, 0)
die_layer = layout.layer(12, 0)
text_layer = layout.layer(13, 0)
swatch_layers = {name: layout.layer(200 + index, 0) for index, name in enumerate(legend_units)}

counts = collections.Counter()
macro_boxes = {}
for name, master, x, y, orient in components:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if name in unit_of:
        top.shapes(layers[unit_of[name]]).insert(box)
        counts[unit_of[name]] += 1
    else:
        macro_boxes[name] = box
for unit in legend_units:
    print(f"image: {unit}: {counts[unit]} cells")

# Ring each spare group, whose cells are a few pixels wide at this scale, with a frame 20 um out from its box
spare_frame_layer = layout.layer(15, 0)
group_boxes = {}
for name, master, x, y, orient in components:
    if unit_of.get(name) == "spare groups":
        group = re.sub(r"_[a-z]+[0-9]*_\d+$", "", name)
        width, height = sizes[master]
        group_boxes[group] = group_boxes.get(group, pya.DBox()) + pya.DBox(x, y, x + width, y + height)
for box in group_boxes.values():
    top.shapes(spare_frame_layer).insert(box.enlarged(20, 20))
print(f"image: {len(group_boxes)} spare groups framed")
die_box = pya.DBox(*die)
top.shapes(die_layer).insert(die_box)

# Draw the long wires as lines
wire_layer = layout.layer(14, 0)
for x1, y1, x2, y2 in wires:
    top.shapes(wire_layer).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 0))

# Lay out the picture in pixels, with the legend beside a tall die and below a wide one
margin = 14
title_height = 24
row_height = 18
legend_items = [(name, f"{name} ({counts[name]})") for name in legend_units if counts[name]]
legend_items = [(name, f"{label[:-1]} cells, {len(group_boxes)} framed)" if name == "spare groups" else label)
                for name, label in legend_items]
legend_items.append(("macro", "slice block" if design == "lualaba_vrs" else "SRAM macro"))
if wires:
    legend_items.append(("wires", f"wires of {long_wire:.0f} um or more"))
column_width = 40 + 7 * max(len(label) for _, label in legend_items)
legend_below = die_box.width() > 3 * die_box.height()
if legend_below:
    scale = die_box.width() / (image_width - 2 * margin)
    columns = max(1, (image_width - 2 * margin) // column_width)
    rows = (len(legend_items) + columns - 1) // columns
    image_height = int(title_height + die_box.height() / scale + rows * row_height + 3 * margin)
else:
    scale = die_box.width() / (image_width - 3 * margin - column_width)
    rows = len(legend_items)
    image_height = int(max(die_box.height() / scale, rows * row_height) + title_height + 2 * margin)
left = die_box.left - margin * scale
top_edge = die_box.top + title_height * scale
frame = pya.DBox(left, top_edge - image_height * scale, left + image_width * scale, top_edge)

# Outline and label the macros, at about 7 pixels to a character of the bitmap font
character_width = 7 * scale
for name, master in macros:
    box = macro_boxes[name]
    top.shapes(macro_layer).insert(box)
    top.shapes(macro_frame_layer).insert(box)
    if master == "vrs_slice":
        label = f"{name} ({master})"
    else:
        label = re.sub(r"g_bank\[(\d)\]\..*", r"bank \1 SRAM", name)
    text = pya.DText(label, pya.DTrans(box.center().x - len(label) * character_width / 2, box.center().y))
    text.valign = 1
    top.shapes(text_layer).insert(text)

# Print the title above the die
title += f", die {die_box.width():.0f} x {die_box.height():.0f} um"
text = pya.DText(title, pya.DTrans(die_box.left, die_box.top + title_height * scale / 2))
text.valign = 1
top.shapes(text_layer).insert(text)

# Draw the legend, a swatch and the cell count for each unit
if legend_below:
    origin_x = die_box.left
    origin_y = die_box.bottom - 2 * margin * scale
else:
    origin_x = die_box.right + 2 * margin * scale
    origin_y = die_box.top - row_height * scale / 2
for index, (name, label) in enumerate(legend_items):
    column, row = divmod(index, rows)
    x = origin_x + column * column_width * scale
    y = origin_y - row * row_height * scale
    swatch = pya.DBox(x, y - 6 * scale, x + 12 * scale, y + 6 * scale)
    if name == "wires":
        top.shapes(wire_layer).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + 12 * scale, y)], 0))
    elif name == "macro":
        top.shapes(macro_layer).insert(swatch)
        top.shapes(macro_frame_layer).insert(swatch)
    else:
        top.shapes(swatch_layers[name]).insert(swatch)
    text = pya.DText(label, pya.DTrans(x + 18 * scale, y))
    text.valign = 1
    top.shapes(text_layer).insert(text)


def add_layer(view, layer, fill, frame, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Render without a window. The last layer is drawn on top, so fill comes first and text last. The wires lie under
# the cells, where they show in the channels and over the slices.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.clear_layers()
add_layer(view, macro_layer, "#f4f1e8", "#f4f1e8")
add_layer(view, layers["fill"], unit_colours["fill"], unit_colours["fill"])
add_layer(view, wire_layer, "#bdbdbd", "#bdbdbd")
for name in reversed(legend_units):
    if name not in ("clock tree", "fill", "spare groups"):
        add_layer(view, layers[name], unit_colours[name], unit_colours[name])
add_layer(view, layers["clock tree"], unit_colours["clock tree"], unit_colours["clock tree"])
add_layer(view, layers["spare groups"], unit_colours["spare groups"], unit_colours["spare groups"])
add_layer(view, spare_frame_layer, unit_colours["spare groups"], unit_colours["spare groups"], pattern=1, width=2)
for name in legend_units:
    add_layer(view, swatch_layers[name], unit_colours[name], "#303030")
add_layer(view, macro_frame_layer, "#303030", "#303030", pattern=1, width=2)
add_layer(view, die_layer, "#000000", "#000000", pattern=1, width=2)
add_layer(view, text_layer, "#000000", "#000000")
view.max_hier()
view.save_image_with_options(image_path, image_width, image_height, 0, 2, 0, frame, False)
print(f"image: wrote {image_path}, {image_width} x {image_height} pixels")
