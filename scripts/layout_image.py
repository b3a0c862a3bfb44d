import glob
import os
import re
import sys

import pya

# usage: layout_image.py LAYOUT.gds|LAYOUT.def OUT.png [WIDTH]
# with a GDS, the cells' names come from the DEF beside it (6_final.gds, 6_final.def)
source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
placement = os.path.splitext(source)[0] + ".def"
if not os.path.isfile(placement):
    sys.exit(f"layout_image: no DEF {placement} with the cells' names")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# unit colours, the largest unit first
palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1,
           0xff9da7, 0x9c755f, 0x2f4b7c, 0x8cd17d, 0xd37295, 0x499894, 0xb6992d]
other_colour = 0xbab0ac
flow_colour = 0xd9d9d9
macro_colour = 0xf4f4f4
physical = ("TAPCELL", "FILLER", "DECAP")

# cell sizes in microns, and the macros
sizes = {}
blocks = set()
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    with open(lef) as lines:
        master = None
        for line in lines:
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) > 1 and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and len(words) > 3 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                master = None

# placed components
dbu = 1000
die = None
cells = []
with open(placement) as lines:
    in_components = False
    statement = []
    for line in lines:
        if in_components:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    cells.append(statement)
                statement = []
        elif line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
if die is None or not cells:
    sys.exit(f"layout_image: no die area or components in {placement}")


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def macro_label(name):
    words = name.replace("\\", "").split(".")[0].removeprefix("u_").split("_")
    return "\n".join((words[0], " ".join(words[1:]))) if len(words) > 1 else words[0]


boxes = {}
macros = []
for statement in cells:
    name, master = statement[1], statement[2]
    if master.startswith(physical) or master not in sizes:
        continue
    for place in ("PLACED", "FIXED"):
        if place in statement:
            at = statement.index(place)
            break
    else:
        continue
    x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
    cell_width, cell_height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(x, y, x + cell_width, y + cell_height)
    if master in blocks:
        macros.append((macro_label(name), box))
    else:
        boxes.setdefault(unit_of(name), []).append(box)

# small units share one colour, and so do the generate copies of a small unit
limit = 0.02 * sum(len(group) for unit, group in boxes.items() if unit)
groups = {}
for unit, group in boxes.items():
    if unit is None:
        continue
    if len(group) < limit:
        unit = re.sub(r"\[\d+\]", "[*]", unit)
    groups.setdefault(unit, []).extend(group)
others = []
for unit in [unit for unit, group in groups.items() if len(group) < limit]:
    others += groups.pop(unit)
legend = [(unit, palette[index % len(palette)], groups[unit])
          for index, unit in enumerate(sorted(groups, key=lambda unit: -len(groups[unit])))]
if others:
    legend.append(("other units", other_colour, others))
legend.append(("flow buffers and top level", flow_colour, boxes.get(None, [])))

# picture
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("motion_estimator")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)


def add_layer(number, fill, frame, pattern=0, line=1):
    index = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
    return index


label_layer = layout.layer(3, 0)
die_box = pya.Box(*die)
die_layer = add_layer(1, 0xffffff, 0x404040, 1)
top.shapes(die_layer).insert(die_box)

# legend below the die, in three columns
margin = 6
columns = 3
per_pixel = die_box.width() / (width - 2 * margin)
rows = -(-len(legend) // columns)
row = round(16 * per_pixel)
swatch = round(11 * per_pixel)
column_width = die_box.width() // columns
for number, (unit, colour, group) in enumerate(legend):
    layer = add_layer(10 + number, colour, colour)
    shapes = top.shapes(layer)
    for box in group:
        shapes.insert(box)
    x = die_box.left + number // rows * column_width
    y = die_box.bottom - (number % rows + 1) * row - round(4 * per_pixel)
    shapes.insert(pya.Box(x, y, x + swatch, y + swatch))
    text = pya.Text(f"{unit} ({len(group)})", pya.Trans(x + swatch + round(6 * per_pixel), y + swatch // 2))
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)

macro_layer = add_layer(2, macro_colour, 0x000000, 0, 2)
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    text = pya.Text(label, pya.Trans(box.center().x, box.center().y))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)
# texts are drawn with a mark at their origin in the layer's frame colour, which is
# white here to keep the marks out of the picture
add_layer(3, 0x000000, 0xffffff)

view.max_hier()
frame = pya.DBox(die_box.left - margin * per_pixel, die_box.bottom - (rows * 16 + 4 + margin) * per_pixel,
                 die_box.right + margin * per_pixel, die_box.top + margin * per_pixel)
frame = frame * layout.dbu
height = round(frame.height() / frame.width() * width)
view.save_image_with_options(target, width, height, 0, 1, 0, frame, False)
print(f"wrote {target} ({width} x {height}), {len(macros)} macros")
