# usage: unit_picture.py DEF PNG WIDTH LEF...
# standard cells coloured by unit, from the instance names of a placed DEF
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, *lef_files = sys.argv[1:]
width = int(width)

units = [
    ("input and tile buffer", r"u_input|u_tile_buffer", 0x00538A),
    ("estimator", r"u_estimator", 0x7FB2E0),
    ("covariance store", r"u_cov_store", 0x007D34),
    ("solver", r"u_solver", 0xC10020),
    ("lanes", None, None),
    ("feedback", r"u_feedback", 0xF6768E),
    ("symbol buffer", r"u_symbol_buffer", 0x803E75),
    ("registers and table", r"u_regs", 0x593315),
    ("memory BIST", r"u_mbist", 0x00B0C0),
]
lane_colours = [0xFF6800, 0xFFB300, 0x93AA00, 0xA05A00]
other = ("repair and other cells", 0xC4C4C4)
other_units = {"u_core_reset", "u_cfg_reset"}
macro_labels = {"u_tile_buffer": "tbuf", "u_cov_store": "cov", "u_symbol_buffer": "sbuf"}

# clock, scan and reset pins carry no unit
control_pins = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B"}


def read_lefs(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "outputs": set(), "block": False}
            elif name and not pin and words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
                masters[name]["class"] = " ".join(words[1:-1])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def text(string, x, y, horizontal, vertical):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = horizontal
    label.valign = vertical
    return label


def statements(path, section):
    inside = False
    current = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        current.extend(words)
        if current[-1] == ";":
            yield current
            current = []


masters = read_lefs(lef_files)
dbu = die = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[2] / dbu, numbers[3] / dbu)
        break

# instances by name class: a unit's own, synthesis's numbered cells, and the rest
components = {}
for words in statements(def_file, "COMPONENTS"):
    name = words[1].replace("\\", "")
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            components[name] = (words[2], float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5])
lanes = sorted({int(found.group(1)) for found in map(re.compile(r"g_lane\[(\d+)\]\.").match, components) if found})
at = [label for label, *_ in units].index("lanes")
units[at:at + 1] = [(f"lane {lane}", rf"g_lane\[{lane}\]", lane_colours[index]) for index, lane in enumerate(lanes)]

unit_of = {}
unnamed = set()
others = collections.Counter()
pattern = re.compile("|".join(f"(?P<unit{index}>({prefix})[./])" for index, (_, prefix, _) in enumerate(units)))
for name, (master, *_) in components.items():
    found = pattern.match(name)
    if masters[master].get("class") in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
        others[masters[master]["class"].lower()] += 1
    elif found:
        unit_of[name] = int(found.lastgroup[4:])
    elif re.fullmatch(r"_\d+_", name):
        unnamed.add(name)
    elif "." in name and name.split(".")[0] not in other_units:
        sys.exit(f"unit_picture: {name} belongs to no known unit")
    else:
        others[re.sub(r"\d+", "N", name.split(".")[0])] += 1
named = dict(unit_of)

# connections, without clocks, scan and resets
drives = collections.defaultdict(list)
loads = collections.defaultdict(list)
for words in statements(def_file, "NETS"):
    terminals = []
    at = 2
    while at < len(words) and words[at] == "(":
        terminals.append((words[at + 1].replace("\\", ""), words[at + 2]))
        at += 4
    drivers = [inst for inst, pin in terminals if inst in components and pin in masters[components[inst][0]]["outputs"]]
    sinks = [inst for inst, pin in terminals if inst in components and pin not in control_pins
             and pin not in masters[components[inst][0]]["outputs"]]
    for driver in drivers:
        drives[driver].extend(sinks)
        for sink in sinks:
            loads[sink].append(driver)

# numbered and repair cells take the unit of the registers they feed, nearest first,
# else of the logic that feeds them; the repair cells are drawn apart all the same
for neighbours in (loads, drives):
    frontier = list(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for neighbour in neighbours[inst]:
                if neighbour not in unit_of and not masters[components[neighbour][0]]["block"]:
                    votes[neighbour][unit_of[inst]] += 1
        for inst, count in votes.items():
            unit_of[inst] = count.most_common(1)[0][0]
        frontier = list(votes)
loose = [name for name in unnamed if name not in unit_of]


def kind(name):
    if name in named or name in unnamed and name not in loose:
        return unit_of[name]
    return len(units)


# majority unit of the cell area in each square of two by two pixels
scale = die[0] / width
step = 2 * scale
columns = round(die[0] / step)
rows = round(die[1] / step)
area = collections.defaultdict(collections.Counter)
macros = []
for name, (master, x, y, orient) in components.items():
    size_x, size_y = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    if masters[master]["block"]:
        macros.append((name, x, y, x + size_x, y + size_y))
        continue
    column = min(int((x + size_x / 2) / step), columns - 1)
    row = min(int((y + size_y / 2) / step), rows - 1)
    area[(column, row)][kind(name)] += size_x * size_y

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 1)]
macro_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
for (column, row), count in area.items():
    top.shapes(layers[count.most_common(1)[0][0]]).insert(db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step))

# macros with their names, die outline
for name, x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))
    unit = name.split(".")[0]
    label = macro_labels.get(unit, unit) + re.search(r"\d+", name[len(unit):]).group()
    top.shapes(text_layer).insert(text(label, (x0 + x1) / 2, (y0 + y1) / 2, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter))
top.shapes(frame_layer).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die[0], 0), db.DPoint(die[0], die[1]), db.DPoint(0, die[1]), db.DPoint(0, 0)], scale))

# scale in um under the strip, legend below it
tick = 500
for x in range(0, int(die[0]) + 1, tick):
    top.shapes(frame_layer).insert(db.DBox(x - scale / 2, -4 * scale, x + scale / 2, -scale))
    top.shapes(text_layer).insert(text(f"{x} um" if x + tick > die[0] else str(x), x, -6 * scale, db.HAlign.HAlignCenter, db.VAlign.VAlignTop))
entries = [(label, index) for index, (label, _, _) in enumerate(units)] + [(other[0], len(units))]
per_line = 6
pitch = die[0] / per_line
for index, (label, layer) in enumerate(entries):
    x = index % per_line * pitch + 4 * scale
    y = -(36 + 18 * (index // per_line)) * scale
    top.shapes(layers[layer]).insert(db.DBox(x, y, x + 14 * scale, y + 10 * scale))
    top.shapes(text_layer).insert(text(label, x + 22 * scale, y + 5 * scale, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
bottom = -(36 + 18 * ((len(entries) - 1) // per_line) + 6) * scale

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                   ("apply-text-trans", "false"), ("text-color", "#000000"), ("drop-small-cells", "false")):
    view.set_config(key, value)
view.show_layout(layout, True)
view.max_hier()
colours = {layers[index]: colour for index, (_, _, colour) in enumerate(units)}
colours[layers[len(units)]] = other[1]
colours[macro_layer] = 0xE4E4E4
colours[frame_layer] = 0x404040
colours[text_layer] = 0x000000
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current().dup()
    index = layout.find_layer(node.source_layer, node.source_datatype)
    node.fill_color = node.frame_color = colours[index]
    node.dither_pattern = 0
    if index == macro_layer:
        node.frame_color = 0x404040
    node.width = 0 if index == text_layer else 1
    view.set_layer_properties(properties, node)
    properties.next()
image_height = round((die[1] - bottom) / scale) + 4
view.save_image_with_options(png_file, width + 20, image_height, 0, 1, 0,
                             db.DBox(-10 * scale, bottom, die[0] + 10 * scale, die[1] + 4 * scale), False)

# cells and their area by unit, west of the macro rows, along them and east of them
west = min(box[1] for box in macros)
east = max(box[3] for box in macros)
cells = collections.Counter()
spread = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
for name, (master, x, y, orient) in components.items():
    if masters[master]["block"]:
        continue
    label = (units + [other])[kind(name)][0]
    cells[label] += 1
    size_x, size_y = masters[master]["size"]
    centre = x + size_x / 2
    spread[label][0 if centre < west else 2 if centre > east else 1] += size_x * size_y
print(f"macro rows from x = {west:.1f} to {east:.1f} um")
print(f"{'unit':24} {'cells':>7} {'west, um2':>11} {'rows, um2':>11} {'east, um2':>11}")
for label, count in cells.most_common():
    print(f"{label:24} {count:7} " + " ".join(f"{area:11.0f}" for area in spread[label]))
print(f"numbered cells given a unit by connection: {len(unnamed) - len(loose)} of {len(unnamed)}")
print("others:", ", ".join(f"{name} {count}" for name, count in others.most_common()))
