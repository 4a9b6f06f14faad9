import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Hand-off abstract from the layout tool's LEF: checks every pin against the routed DEF and the "
    "supply taps, and writes obstructions over the signal layers with room at each pin and over the grid's "
    "straps on the upper layers, with the metal that lies beyond the outline.")
parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
parser.add_argument("--tech", required=True, help="technology LEF, for layer spacing")
parser.add_argument("--taps", required=True, help="supply taps of the grid: NET LAYER X Y a line")
parser.add_argument("--config", required=True,
                    help="sign-off configuration: its [power] sources must equal the taps, and its [routing] layers "
                    "divide the signal layers, closed but at the pins, from the grid's, closed over the straps")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

TOLERANCE = 0.0005


def fail(text):
    print(f"FAIL abstract: {text}")
    sys.exit(1)


def statements(lines, section):
    """The '- ... ;' statements of one DEF section, as word lists."""
    inside = False
    current = []
    for line in lines:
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


def transform(box, origin, orientation):
    """A pin's box placed at its origin, for the orientations that DEF pins take."""
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1),
              "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    if orientation not in turned:
        fail(f"pin orientation {orientation} is not known")
    a, b, c, d = turned[orientation]
    return (a + origin[0], b + origin[1], c + origin[0], d + origin[1])


def read_def(path):
    lines = open(path).read().splitlines()
    dbu = die = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            break
    if dbu is None or die is None:
        fail(f"{path} has no units or die area")

    # pins: name, direction, use and the shapes of each port
    pins = {}
    for words in statements(lines, "PINS"):
        text = " ".join(words)
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        shapes = []
        for port in text.split("+ PORT")[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not placed:
                fail(f"pin {name} of {path} has no shape or place")
            box = tuple(float(value) / dbu for value in layer.groups()[1:])
            origin = (float(placed.group(1)) / dbu, float(placed.group(2)) / dbu)
            shapes.append((layer.group(1), transform(box, origin, placed.group(3))))
        pins[name] = {"direction": direction.group(1) if direction else None, "net": net.group(1) if net else name,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # generated vias: the metal that each puts on its lower and upper layer, about its centre
    vias = {}
    for words in statements(lines, "VIAS"):
        text = " ".join(words)
        found = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) "
                          r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", text)
        if not found:
            continue
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = found.groups()
        width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
        height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
        vias[words[1]] = [(bottom, (width / 2 + int(bottom_x)) / dbu, (height / 2 + int(bottom_y)) / dbu),
                          (top, (width / 2 + int(top_x)) / dbu, (height / 2 + int(top_y)) / dbu)]

    # supply wiring: straps as boxes, and the metal of each via
    supply = []
    for words in statements(lines, "SPECIALNETS"):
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
                last = points[-1] if points else (None, None)
                x, y = words[cursor + 1], words[cursor + 2]
                points.append((float(x) / dbu if x != "*" else last[0], float(y) / dbu if y != "*" else last[1]))
                cursor += 4 if words[cursor + 3] == ")" else 5
            if cursor < len(words) and words[cursor] in vias:
                x, y = points[0]
                for via_layer, half_x, half_y in vias[words[cursor]]:
                    supply.append((net, via_layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
                continue
            # special wires end where their points do, as the layout tool writes them
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half_x = width / 2 if x0 == x1 else 0.0
                half_y = width / 2 if y0 == y1 else 0.0
                supply.append((net, layer, (min(x0, x1) - half_x, min(y0, y1) - half_y, max(x0, x1) + half_x, max(y0, y1) + half_y)))

    # signal wiring by layer, for the layers that must hold none
    wired = set()
    for words in statements(lines, "NETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                wired.add(words[index + 1])
    return dbu, die, pins, vias, supply, wired


def read_lef(path):
    """Text of the abstract, its size, and each pin's direction, use and shapes."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", macro.group(2), re.M)
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(2), re.M | re.S):
        body = found.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[found.group(1)] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return text, macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_tech(path):
    """The widest spacing and the default width of each routing layer, and the metal of each via by layer."""
    spacing = {}
    widths = {}
    vias = {}
    routing = []
    layer = via = via_layer = None
    table = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        key = words[0].upper() if words else ""
        if key == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = []
        elif via and key == "LAYER":
            via_layer = words[1]
        elif via and key == "RECT":
            vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
        elif via and key == "END":
            via = None
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "END" and words[1:2] == [layer]:
            layer = None
        elif layer and key == "TYPE" and words[1] == "ROUTING":
            routing.append(layer)
        elif layer and key == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and key == "SPACINGTABLE":
            table = []
        elif layer and table is not None:
            table += words
            if ";" in words:
                tokens = table[:table.index(";")]
                runs = tokens.index("WIDTH") - 1 if "WIDTH" in tokens else 0
                values = [float(value) for index, word in enumerate(tokens) if word == "WIDTH"
                          for value in tokens[index + 2:index + 2 + runs]]
                if values:
                    spacing[layer] = max(values + [spacing.get(layer, 0.0)])
                table = None
        elif layer and key == "SPACING":
            spacing[layer] = max(float(words[1]), spacing.get(layer, 0.0))
    return spacing, widths, vias, routing


def read_config(path):
    """A sign-off configuration with the files that it includes."""
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_edge_wiring(path, layers, widths, tech_vias, own_vias, die, reach):
    """Signal wires, vias and patches on the given layers within reach of the outline, as (net, layer, box)."""
    lines = open(path)
    dbu = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            break
    near = (die[0] + reach, die[1] + reach, die[2] - reach, die[3] - reach)
    shapes = []

    def keep(net, layer, box):
        if layer in layers and (box[0] < near[0] or box[1] < near[1] or box[2] > near[2] or box[3] > near[3]):
            shapes.append((net, layer, box))

    for words in statements(lines, "NETS"):
        net = words[1]
        layer = None
        points = []
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                points = []
                index += 2
            elif word == "(" and layer:
                end = words.index(")", index)
                values = words[index + 1:end]
                last = points[-1] if points else (None, None)
                x = float(values[0]) / dbu if values[0] != "*" else last[0]
                y = float(values[1]) / dbu if values[1] != "*" else last[1]
                extension = float(values[2]) / dbu if len(values) > 2 else widths.get(layer, 0.0) / 2
                if points:
                    (x0, y0), half = last, widths.get(layer, 0.0) / 2
                    keep(net, layer, (min(x0, x) - (extension if y0 == y else half), min(y0, y) - (extension if x0 == x else half),
                                      max(x0, x) + (extension if y0 == y else half), max(y0, y) + (extension if x0 == x else half)))
                points.append((x, y))
                index = end + 1
            elif word == "RECT" and points:
                a, b, c, d = (float(value) / dbu for value in words[index + 2:index + 6])
                x, y = points[-1]
                keep(net, layer, (x + a, y + b, x + c, y + d))
                index += 7
            elif word in tech_vias and points:
                x, y = points[-1]
                for via_layer, box in tech_vias[word]:
                    keep(net, via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 1
            elif word in own_vias and points:
                x, y = points[-1]
                for via_layer, half_x, half_y in own_vias[word]:
                    keep(net, via_layer, (x - half_x, y - half_y, x + half_x, y + half_y))
                index += 1
            else:
                index += 1
    return shapes


def same(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def inside(small, large):
    return (small[0] >= large[0] - TOLERANCE and small[1] >= large[1] - TOLERANCE
            and small[2] <= large[2] + TOLERANCE and small[3] <= large[3] + TOLERANCE)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def subtract(box, hole):
    """Box less a hole, as up to four boxes."""
    x0, y0, x1, y1 = box
    h0, h1, h2, h3 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    if h0 >= h2 or h1 >= h3:
        return [box]
    pieces = [(x0, y0, x1, h1), (x0, h3, x1, y1), (x0, h1, h0, h3), (h2, h1, x1, h3)]
    return [piece for piece in pieces if piece[2] - piece[0] > TOLERANCE and piece[3] - piece[1] > TOLERANCE]


def edges(box, die):
    return [name for name, touches in (("west", abs(box[0] - die[0]) <= TOLERANCE), ("south", abs(box[1] - die[1]) <= TOLERANCE),
                                       ("east", abs(box[2] - die[2]) <= TOLERANCE), ("north", abs(box[3] - die[3]) <= TOLERANCE))
            if touches]


dbu, die, def_pins, def_vias, supply, signal_wiring = read_def(arguments.def_file)
text, macro, size, lef_pins = read_lef(arguments.lef)
spacing, widths, tech_vias, routing = read_tech(arguments.tech)
config = read_config(arguments.config)
top_layer = config.get("routing", {}).get("top_layer")
top_supply_layer = config.get("routing", {}).get("top_supply_layer")
if top_layer not in routing or top_supply_layer not in routing:
    fail(f"{arguments.config} names no routing layers of {arguments.tech} as its top signal and supply layers")
signal_layers = routing[:routing.index(top_layer) + 1]
grid_layers = routing[routing.index(top_layer) + 1:routing.index(top_supply_layer) + 1]
outline = (0.0, 0.0, size[0], size[1])
if not same(outline, die):
    fail(f"the abstract's size {size[0]:g} by {size[1]:g} is not the die {die}")

# pins: the same set, directions, layers and shapes as placed, signals on an edge
if set(def_pins) != set(lef_pins):
    fail(f"pins only in the layout: {sorted(set(def_pins) - set(lef_pins))[:5]}, "
         f"only in the abstract: {sorted(set(lef_pins) - set(def_pins))[:5]}")
sides = {}
for name, pin in def_pins.items():
    written = lef_pins[name]
    if written["direction"] != pin["direction"] or written["use"] != pin["use"]:
        fail(f"pin {name} is {written['direction']} {written['use']} in the abstract, {pin['direction']} {pin['use']} in the layout")
    for layer, box in pin["shapes"]:
        if not any(layer == other and same(box, shape) for other, shape in written["shapes"]):
            fail(f"pin {name} on {layer} at {box} is not in the abstract as placed")
    if len(written["shapes"]) != len(pin["shapes"]):
        fail(f"pin {name} has {len(written['shapes'])} shapes in the abstract, {len(pin['shapes'])} in the layout")
    if pin["use"] == "SIGNAL":
        for layer, box in pin["shapes"]:
            if layer not in signal_layers:
                fail(f"pin {name} is on {layer}, not a signal layer")
            touched = edges(box, die)
            if not touched:
                fail(f"pin {name} at {box} lies on no edge")
            sides[name] = (touched[0], layer)

# supply pins: exactly the taps, on their layer, on straps of their own net
taps = {}
for number, line in enumerate(open(arguments.taps), start=1):
    words = line.split()
    if len(words) != 4:
        fail(f"{arguments.taps} line {number} is not NET LAYER X Y")
    taps.setdefault(words[0], []).append((words[1], float(words[2]), float(words[3])))
sources = config.get("power", {}).get("sources", {})
for net in set(sources) | set(taps):
    given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
    if given != sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in taps.get(net, [])):
        fail(f"the sign-off sources of {net} are not the grid's taps")
supply_pins = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
if set(supply_pins) != set(taps):
    fail(f"supply pins {sorted(supply_pins)} are not the tapped nets {sorted(taps)}")
holes = {}
for net, points in taps.items():
    shapes = lef_pins[net]["shapes"]
    if len(shapes) != len(points):
        fail(f"{net} has {len(shapes)} pin shapes in the abstract and {len(points)} taps")
    for layer, x, y in points:
        found = [box for other, box in shapes if other == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not found:
            fail(f"the {net} tap at ({x:g}, {y:g}) on {layer} has no pin in the abstract")
        if not any(other_net == net and other == layer and inside(found[0], box) for other_net, other, box in supply):
            fail(f"the {net} pin at ({x:g}, {y:g}) lies on no {layer} strap of its net")
        holes.setdefault(layer, []).append(found[0])

# nothing but the grid on the upper layers
wired = signal_wiring & set(grid_layers)
if wired:
    fail(f"signal wiring on {sorted(wired)}, which the abstract leaves open but for the grid")

pin_layers = {layer for pin in def_pins.values() for layer, _ in pin["shapes"]} & set(signal_layers)
edge_wiring = {}
for net, layer, box in read_edge_wiring(arguments.def_file, pin_layers, widths, tech_vias, def_vias, die,
                                        max(spacing.get(layer, 0.0) for layer in pin_layers) + 2 * max(
                                            max(box[2] - box[0], box[3] - box[1]) for pin in def_pins.values()
                                            for _, box in pin["shapes"])):
    edge_wiring.setdefault(layer, []).append((net, layer, box))
intruders = 0

# obstructions: signal layers closed over the outline and the grid's metal beyond it (rails and their
# via stacks straddle the north and south edges), but for each pin and its spacing
obstructions = {}
for layer in signal_layers:
    if layer not in spacing:
        fail(f"{layer} has no spacing in {arguments.tech}")
    shapes = [box for _, other, box in supply if other == layer] + [outline]
    boxes = [(min(box[0] for box in shapes), min(box[1] for box in shapes),
              max(box[2] for box in shapes), max(box[3] for box in shapes))]
    room = spacing[layer]
    for name, pin in def_pins.items():
        for pin_layer, box in pin["shapes"]:
            if pin_layer != layer:
                continue
            hole = (box[0] - room, box[1] - room, box[2] + room, box[3] + room)
            boxes = [piece for each in boxes for piece in subtract(each, hole)]
            # other nets' metal that reaches into the room stays closed
            for net, _, shape in edge_wiring.get(layer, []):
                if net == pin["net"]:
                    continue
                cut = (max(shape[0], hole[0]), max(shape[1], hole[1]), min(shape[2], hole[2]), min(shape[3], hole[3]))
                if cut[0] < cut[2] and cut[1] < cut[3]:
                    boxes.append(cut)
                    intruders += 1
    # no obstruction covers a pin
    for pin in def_pins.values():
        for pin_layer, box in pin["shapes"]:
            if pin_layer == layer:
                boxes = [piece for each in boxes for piece in subtract(each, box)]
    obstructions[layer] = boxes

# grid layers: the straps and via metal of both nets as drawn, less the supply pins
for layer in grid_layers:
    straps = [box for _, other, box in supply if other == layer]
    if not straps:
        fail(f"the grid has no shape on {layer}")
    kept = [box for box in sorted(set(straps)) if not any(box != other and inside(box, other) for other in straps)]
    for hole in holes.get(layer, []):
        kept = [piece for each in kept for piece in subtract(each, hole)]
    obstructions[layer] = kept

pin_shapes = {layer: [box for pin in def_pins.values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
              for layer in signal_layers + grid_layers}
for layer, shapes in pin_shapes.items():
    if any(overlap(box, other) for box in shapes for other in obstructions[layer]):
        fail(f"an obstruction on {layer} covers a pin")

# the new obstruction section in place of the layout tool's
found = re.search(r"^  OBS\s*$.*?^  END\s*$", text, re.M | re.S)
if not found:
    fail(f"{arguments.lef} has no obstructions")
before = {}
for line in found.group(0).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        before.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
section = ["  OBS"]
for layer in list(signal_layers) + list(grid_layers):
    section.append(f"    LAYER {layer} ;")
    section += [f"     RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;" for box in obstructions[layer]]
section.append("  END")
with open(arguments.out, "w") as out:
    out.write(text[:found.start()] + "\n".join(section) + text[found.end():])

# what changed, layer by layer
for layer in list(signal_layers) + list(grid_layers):
    old = before.get(layer, [])
    reach = max([outline[1] - box[1] for box in obstructions[layer]] + [box[3] - outline[3] for box in obstructions[layer]] + [0])
    covered = sum(1 for box in pin_shapes[layer] if any(overlap(box, other) for other in old))
    print(f"{layer}: {len(old)} obstructions covering {covered} of {len(pin_shapes[layer])} pins before, "
          f"{len(obstructions[layer])} now covering none, reaching {reach:.3f} um beyond the outline")
counts = {}
for name, (side, layer) in sides.items():
    counts[(side, layer)] = counts.get((side, layer), 0) + 1
print("signal pins: " + ", ".join(f"{count} on the {side} edge on {layer}" for (side, layer), count in sorted(counts.items())))
print("supply pins: " + ", ".join(f"{net} {len(points)} taps on {points[0][0]}" for net, points in sorted(taps.items())))
print(f"pin rooms: {sum(len(shapes) for shapes in edge_wiring.values())} wires of the edges read, "
      f"{intruders} pieces of other nets kept closed")
print(f"PASS abstract: {arguments.out}")
