import argparse
import collections
import csv
import math
import re
import sys

parser = argparse.ArgumentParser(
    description="Supply current density of every strap and via against the technology LEF's DCCURRENTDENSITY, "
    "from the per-segment currents of a static drop analysis, scaled to the power of the requirement.")
parser.add_argument("--scale", type=float, required=True, help="power of the requirement over the analysed power")
parser.add_argument("--share", type=float, required=True, help="largest allowed share of the DC limit")
parser.add_argument("--def", dest="def_file", required=True, help="the layout whose supply wiring was analysed")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros'")
parser.add_argument("currents", nargs="+", help="NET.current.csv files, amperes per segment")
arguments = parser.parse_args()

# a node of the drop analysis lies on its shape, or on a via's landing within this distance
REACH = 2.5


def fail(text):
    print(f"FAIL current density: {text}")
    sys.exit(1)


def read_lefs(paths):
    """Layers with their kind and DC limit, vias with their cut layer and cuts, and macro sizes."""
    layers = {}
    vias = {}
    sizes = {}
    layer = via = macro = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and via is None and macro is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"kind": None, "limit": None}
            elif layer and key == "TYPE":
                layers[layer]["kind"] = words[1]
            elif layer and key == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and re.fullmatch(r"[0-9.eE+-]+", words[2]):
                layers[layer]["limit"] = float(words[2])
            elif layer and key == "END" and words[1:2] == [layer]:
                layer = None
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = {"cut": None, "cuts": 0}
                current_layer = None
            elif via and key == "LAYER":
                current_layer = words[1]
            elif via and key == "RECT" and layers.get(current_layer, {}).get("kind") == "CUT":
                vias[via]["cut"] = current_layer
                vias[via]["cuts"] += 1
            elif via and key == "END" and words[1:2] == [via]:
                via = None
            elif key == "MACRO":
                macro = words[1]
            elif macro and key == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and key == "END" and words[1:2] == [macro]:
                macro = None
    return layers, vias, sizes


def statements(path, section):
    """The '- ... ;' statements of one DEF section, as word lists."""
    inside = False
    current = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and words[1:2] == [section]:
            return
        current.extend(words)
        if current[-1] == ";":
            yield current
            current = []


def read_def(path, layers, vias, sizes):
    """Supply wires as (net, layer, box, width), vias as (net, cut layer, cuts, x, y) and instance boxes, in microns."""
    dbu = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            break
    if dbu is None:
        fail(f"{path} has no units")
    own = dict(vias)
    for words in statements(path, "VIAS"):
        name = words[1]
        text = " ".join(words)
        found = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
        grid = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if found:
            own[name] = {"cut": found.group(1), "cuts": int(grid.group(1)) * int(grid.group(2)) if grid else 1}
        else:
            cuts = [index for index, word in enumerate(words) if word == "RECT"
                    and layers.get(words[index + 1], {}).get("kind") == "CUT"]
            own[name] = {"cut": words[cuts[0] + 1] if cuts else None, "cuts": len(cuts)}
    wires = []
    placed = []
    for words in statements(path, "SPECIALNETS"):
        net = words[1]
        for index, word in enumerate(words):
            if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
                continue
            layer = words[index + 1]
            width = float(words[index + 2]) / dbu
            cursor = index + 3
            while cursor < len(words) and words[cursor] == "+":
                cursor += 3
            points = []
            while cursor < len(words) and words[cursor] == "(":
                x, y = words[cursor + 1], words[cursor + 2]
                last = points[-1] if points else (None, None)
                points.append((float(x) / dbu if x != "*" else last[0], float(y) / dbu if y != "*" else last[1]))
                cursor += 4 if words[cursor + 3] == ")" else 5
            if cursor < len(words) and words[cursor] in own:
                via = own[words[cursor]]
                if via["cut"] is None or via["cuts"] == 0:
                    fail(f"via {words[cursor]} has no cuts")
                placed.append((net, via["cut"], via["cuts"], points[0][0], points[0][1]))
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                wires.append((net, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half), width))
    instances = []
    for words in statements(path, "COMPONENTS"):
        master = words[2]
        if master not in sizes:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                x, y = float(words[index + 2]) / dbu, float(words[index + 3]) / dbu
                width, height = sizes[master]
                if words[index + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                instances.append((x, y, x + width, y + height))
    return wires, placed, instances


def inside(box, x, y, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


layers, lef_vias, sizes = read_lefs(arguments.lef)
cut_between = {}
routing = [name for name, layer in layers.items() if layer["kind"] in ("ROUTING", "CUT")]
for below, cut, above in zip(routing, routing[1:], routing[2:]):
    if layers[cut]["kind"] == "CUT" and layers[below]["kind"] == layers[above]["kind"] == "ROUTING":
        cut_between[frozenset((below, above))] = cut
wires, placed, instances = read_def(arguments.def_file, layers, lef_vias, sizes)
if not wires:
    fail(f"{arguments.def_file} has no supply wires")

# shapes by layer in buckets of 50 um
BUCKET = 50.0
wire_index = collections.defaultdict(list)
for wire in wires:
    net, layer, box, width = wire
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            wire_index[(layer, bx, by)].append(wire)
instance_index = collections.defaultdict(list)
for box in instances:
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            instance_index[(bx, by)].append(box)
via_index = collections.defaultdict(list)
for via in placed:
    via_index[(via[1], int(via[3] // BUCKET), int(via[4] // BUCKET))].append(via)

worst = {}
unmatched = []
checked = 0
pins = 0
for path in arguments.currents:
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or [word.strip() for word in rows[0]] != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                                          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
        fail(f"{path} is not a current file of the drop analysis")
    if len(rows) < 2:
        fail(f"{path} holds no segments")
    for number, row in enumerate(rows[1:], start=2):
        try:
            layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not a segment: {','.join(row)}")
        if not math.isfinite(amperes) or layer0 not in layers or layer1 not in layers:
            fail(f"{path} line {number} is not a segment: {','.join(row)}")
        milliamperes = abs(amperes) * 1e3 * arguments.scale
        if layer0 == layer1:
            candidates = wire_index.get((layer0, int(x0 // BUCKET), int(y0 // BUCKET)), [])
            found = [wire for wire in candidates if inside(wire[2], x0, y0) and inside(wire[2], x1, y1)]
            if not found:
                # the pins of cells and macros carry current too, within their own metal
                ends = [any(inside(box, x, y) for box in instance_index[(int(x // BUCKET), int(y // BUCKET))])
                        or any(inside(wire[2], x, y) for wire in wire_index.get((layer0, int(x // BUCKET), int(y // BUCKET)), []))
                        for x, y in ((x0, y0), (x1, y1))]
                if all(ends):
                    pins += 1
                    continue
                unmatched.append(f"{path} line {number}: {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            width = max(wire[3] for wire in found)
            layer, per, unit = layer0, milliamperes / width, "mA/um"
            place = f"{width:g} um strap at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
        else:
            cut = cut_between.get(frozenset((layer0, layer1)))
            if cut is None:
                fail(f"{path} line {number} joins {layer0} and {layer1}, which no cut layer lies between")
            found = []
            for bx in range(int(min(x0, x1) // BUCKET) - 1, int(max(x0, x1) // BUCKET) + 2):
                for by in range(int(min(y0, y1) // BUCKET) - 1, int(max(y0, y1) // BUCKET) + 2):
                    found += via_index.get((cut, bx, by), [])
            found = [via for via in found if math.dist((via[3], via[4]), (x0, y0)) <= REACH
                     or math.dist((via[3], via[4]), (x1, y1)) <= REACH]
            if not found:
                unmatched.append(f"{path} line {number}: {cut} at ({x0:g}, {y0:g})")
                continue
            via = min(found, key=lambda via: math.dist((via[3], via[4]), (x0, y0)))
            layer, per, unit = cut, milliamperes / via[2], "mA a cut"
            place = f"{via[2]} cuts at ({via[3]:g}, {via[4]:g})"
        limit = layers[layer]["limit"]
        if limit is None:
            fail(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        checked += 1
        share = per / limit
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, per, unit, place)

if unmatched:
    for line in unmatched[:5]:
        print(f"no strap or via: {line}")
    fail(f"{len(unmatched)} segments match no strap or via of the layout")

failed = 0
print(f"{checked} segments of straps and vias at {arguments.scale:g} times the analysed power, against "
      f"{100 * arguments.share:g}% of the DC limit; {pins} more within pins of cells and macros")
for layer in sorted(worst, key=lambda name: routing.index(name)):
    share, per, unit, place = worst[layer]
    status = "FAIL" if share > arguments.share else "PASS"
    failed += status == "FAIL"
    print(f"{status} {layer}: {per:.3g} {unit}, {100 * share:.1f}% of {layers[layer]['limit']:g}, {place}")
if failed:
    fail(f"{failed} layers over {100 * arguments.share:g}% of their limit")
print("PASS current density")
