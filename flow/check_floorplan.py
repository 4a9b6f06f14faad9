# usage: check_floorplan.py SETTINGS SIGNOFF_CONFIG SCAN_DEF PLACED_DEF LEF...
# SCAN_DEF is the layout after the flop swap, which gives the utilization
import re
import sys
import tomllib

settings_file, signoff_file, scan_def, placed_def, *lef_files = sys.argv[1:]
failures = []
shown = {}


def fail(text, rule=None):
    failures.append(text)
    shown[rule or text] = shown.get(rule or text, 0) + 1
    if shown[rule or text] <= 3:
        print("FAIL", text)


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"set (\w+) (\S+)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if name:
                    macros[name]["size"] = size
                else:
                    sites[site] = size
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def statements(path, section):
    """The '- ... ;' statements of one DEF section, as word lists."""
    inside = False
    current = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == section and not inside:
            inside = True
            continue
        if inside and words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        if not inside:
            continue
        current.extend(words)
        if current and current[-1] == ";":
            yield current
            current = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": []}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:2] + numbers[2:4]
            break
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5])
        design["components"][name] = (master, place)
    for words in statements(path, "PINS"):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        layer = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                design["pins"].setdefault(name, []).append((layer, place, net))
    for words in statements(path, "NETS"):
        name = words[1]
        terminals = []
        layers = set()
        at = 2
        while at < len(words) and words[at] == "(":
            terminals.append((words[at + 1], words[at + 2]))
            at += 4
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["nets"][name] = (terminals, layers)
    for words in statements(path, "BLOCKAGES"):
        numbers = [float(value) / dbu for value in words if re.fullmatch(r"-?\d+", value)]
        kind = "soft" if "+ SOFT" in " ".join(words) else "hard"
        if "PLACEMENT" in words:
            design["blockages"].append((kind, numbers[-4:]))
    for words in statements(path, "SPECIALNETS"):
        layer = None
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW"):
                layer = words[index + 1]
                width = float(words[index + 2]) / dbu
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] in ("+", "SHAPE"):
                    cursor += 2
                while cursor < len(words) and words[cursor] == "(":
                    x = words[cursor + 1]
                    y = words[cursor + 2]
                    points.append((x, y))
                    cursor += 4 if words[cursor + 3] == ")" else 5
                via = cursor < len(words) and words[cursor] not in ("NEW", ";", "+")
                if not via:
                    design["special"].append((words[1], layer, width, points))
    return design


config = settings(settings_file)
macros, sites = read_lefs(lef_files)
scan = read_def(scan_def)
placed = read_def(placed_def)
number = lambda key: float(config[key])

# utilization: cell area of the scan netlist and macro area over the core
x0, y0, x1, y1 = scan["die"]
core_area = (x1 - x0) * (y1 - y0)
area = 0.0
for master, place in scan["components"].values():
    width, height = macros[master]["size"]
    area += width * height
utilization = area / core_area
print(f"utilization {100 * utilization:.1f}% of a {x1 - x0:.1f} x {y1 - y0:.1f} um core")
if abs(utilization - number("utilization")) > 0.01:
    fail(f"utilization {100 * utilization:.1f}% is not the planned {100 * number('utilization'):.0f}%")
aspect = (x1 - x0) / (y1 - y0)
if abs(aspect - number("aspect")) > 0.1 * number("aspect"):
    fail(f"outline {aspect:.2f}:1 is not {number('aspect'):.0f}:1")

# macros: rows and orientations
x0, y0, x1, y1 = placed["die"]
boxes = {}
for name, (master, place) in placed["components"].items():
    if macros[master]["block"]:
        width, height = macros[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, place[2], (place[0], place[1], place[0] + width, place[1] + height))
two_port = config["macro_2p"]
one_port = config["macro_1p"]
near = lambda a, b: abs(a - b) < 0.01
north = sorted((box[0], name) for name, (master, orient, box) in boxes.items() if master == two_port and near(box[3], y1))
south = sorted((box[0], name) for name, (master, orient, box) in boxes.items() if master == two_port and near(box[1], y0))
banks = sorted((box[1], box[0], name) for name, (master, orient, box) in boxes.items() if master == one_port)
upper = [name for _, _, name in banks[4:]]
lower = [name for _, _, name in banks[:4]]
rows = (("north row", [name for _, name in north], 4, "N"), ("south row", [name for _, name in south], 2, "FS"),
        ("upper bank row", upper, 4, "FS"), ("lower bank row", lower, 4, "N"))
for row, names, count, orient in rows:
    if len(names) != count:
        fail(f"{row} holds {len(names)} macros, not {count}")
    for name in names:
        if boxes[name][1] != orient:
            fail(f"{name} in the {row} faces {boxes[name][1]}, not {orient}")
if len(boxes) != 14:
    fail(f"{len(boxes)} macros, not 14")
for name, (master, orient, box) in boxes.items():
    if box[0] < number("west_open") - 0.5:
        fail(f"{name} lies in the open west {number('west_open'):.0f} um")
if len(upper) == 4 and len(lower) == 4:
    gap = boxes[upper[0]][2][1] - boxes[lower[0]][2][3]
    if not near(gap, number("back_to_back")):
        fail(f"bank rows stand {gap:.2f} um apart, not {number('back_to_back'):.0f}")
    hard = [box for kind, box in placed["blockages"] if kind == "hard"]
    covered = any(box[1] <= boxes[lower[0]][2][3] + 0.01 and box[3] >= boxes[upper[0]][2][1] - 0.01
                  and box[0] <= boxes[upper[0]][2][0] + 0.01 and box[2] >= boxes[upper[-1]][2][2] - 0.01 for box in hard)
    if not covered:
        fail("no hard blockage covers the gap between the bank rows")
soft = [box for kind, box in placed["blockages"] if kind == "soft"]
if len(soft) != 8:
    fail(f"{len(soft)} soft blockages, not one at each of the 8 bank gap mouths")

# keep-outs: no cell within a macro's halo or in the hard blockage
halo = number("halo")
intruders = 0
hard = [box for kind, box in placed["blockages"] if kind == "hard"]
keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, box in boxes.values()] + hard
for name, (master, place) in placed["components"].items():
    if macros[master]["block"] or place is None:
        continue
    width, height = macros[master]["size"]
    cx, cy = place[0] + width / 2, place[1] + height / 2
    if any(k[0] + 0.01 < cx < k[2] - 0.01 and k[1] + 0.01 < cy < k[3] - 0.01 for k in keepouts):
        intruders += 1
        fail(f"{name} sits inside a keep-out", "keep-out")
if intruders:
    print(f"{intruders} cells inside keep-outs")

# pin sides
def pin_edge(name):
    layer, place, net = placed["pins"][name][0]
    x, y = place
    if near(y, y1) or y > y1 - 1:
        return "north", x
    if near(y, y0) or y < y0 + 1:
        return "south", x
    if x < x0 + 1:
        return "west", y
    return "east", x

if len(north) == 4 and len(south) == 2:
    sample = (boxes[north[1][1]][2][2], boxes[north[2][1]][2][0])
    symbol = (boxes[south[0][1]][2][2], boxes[south[1][1]][2][0])
    for name in placed["pins"]:
        base = name.split("[")[0]
        if name in ("VDD", "VSS"):
            continue
        edge, at = pin_edge(name)
        if base.startswith("smp_") or base in ("clk_core", "rst_core_n"):
            if edge != "north" or not sample[0] < at < sample[1]:
                fail(f"{name} is not on the north edge in the sample gap", "north")
            if base in ("clk_core", "rst_core_n") and abs(at - sum(sample) / 2) > 0.1 * (sample[1] - sample[0]):
                fail(f"{name} is not in the middle of the sample gap")
        elif base.startswith("sym_"):
            if edge != "south" or not symbol[0] < at < symbol[1]:
                fail(f"{name} is not on the south edge in the symbol gap", "south")
        elif edge != "west":
            fail(f"{name} is not on the west edge", "west")
    sources = tomllib.load(open(signoff_file, "rb")).get("power", {}).get("sources", {})
    for supply in ("VDD", "VSS"):
        pins = sorted((place, layer) for layer, place, net in placed["pins"].get(supply, []) if layer == "TopMetal2")
        planned = [(i + 0.5) * (x1 - x0) / 5 for i in range(5)]
        if len(pins) != 5 or any(abs(place[0] - plan) > 1 for (place, layer), plan in zip(pins, planned)):
            fail(f"{supply} has taps at {[place for place, layer in pins]}, not five on TopMetal2 at (i + 0.5) W/5")
        listed = sorted((x, y) for layer, x, y in sources.get(supply, []))
        if len(listed) != len(pins) or any(abs(x - place[0]) > 0.01 or abs(y - place[1]) > 0.01
                                           for (x, y), (place, layer) in zip(listed, pins)):
            fail(f"{supply} sources in {signoff_file} are not the layout's taps {[place for place, layer in pins]}")

# routing layers: signals on Metal1 to Metal5, the grid on Metal1 rails, Metal5 over macros, TopMetal1 and TopMetal2
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
low, high = config["signal_layers"].split("-")
if low not in signal_layers or high not in signal_layers:
    fail(f"signal layers {config['signal_layers']} reach beyond Metal1 to Metal5")
for name, (terminals, layers) in placed["nets"].items():
    if layers - set(signal_layers):
        fail(f"net {name} is routed on {sorted(layers - set(signal_layers))}", "net layer")
for name, pins in placed["pins"].items():
    for layer, place, net in pins:
        if name not in ("VDD", "VSS") and layer not in signal_layers:
            fail(f"pin {name} is on {layer}", "pin layer")
dbu = placed["dbu"]
for net, layer, width, points in placed["special"]:
    if layer not in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"):
        fail(f"supply {net} has a strap on {layer}", "strap layer")
    if layer == "Metal5" and len(points) == 2 and "*" not in points[0] + points[1]:
        xs = [float(points[0][0]) / dbu, float(points[1][0]) / dbu]
        ys = [float(points[0][1]) / dbu, float(points[1][1]) / dbu]
        inside = any(box[0] - 0.01 <= min(xs) and max(xs) <= box[2] + 0.01 and box[1] <= min(ys) and max(ys) <= box[3]
                     for _, _, box in boxes.values())
        if not inside:
            fail(f"a Metal5 strap of {net} leaves the macros at x {min(xs):.1f} to {max(xs):.1f}, y {ys[0]:.1f}", "metal5")

# scan chains: scan_in[i] through SCD and Q to scan_out[i], one clock each, none ending on a first stage
loads = {}
driver = {}
pin_net = {}
for net, (terminals, layers) in placed["nets"].items():
    for inst, pin in terminals:
        pin_net[(inst, pin)] = net
        if inst == "PIN":
            continue
        direction = macros[placed["components"][inst][0]]["pins"].get(pin)
        if direction == "OUTPUT":
            driver[net] = (inst, pin)
        else:
            loads.setdefault(net, []).append((inst, pin))
port_net = {name: pins[0][2] for name, pins in placed["pins"].items()}


def clock_of(inst):
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        terminals = placed["nets"][net][0]
        ports = [pin for owner, pin in terminals if owner == "PIN" and pin.startswith("clk")]
        if ports:
            return ports[0]
        if net not in driver:
            return None
        source, pin = driver[net]
        master = placed["components"][source][0]
        inputs = [p for p, d in macros[master]["pins"].items() if d == "INPUT" and p in ("A", "CLK")]
        if not inputs:
            return None
        net = pin_net.get((source, inputs[0]))
    return None


def behind_buffers(net):
    """The net and those that buffers drive from it, as repair leaves them."""
    nets = [net]
    for current in nets:
        for inst, pin in loads.get(current, []):
            master = placed["components"][inst][0]
            if pin == "A" and "_buf_" in master:
                nets.append(pin_net.get((inst, "X")))
    return [net for net in nets if net is not None]


def first_stage(flop, clock):
    """Data from another domain, a port or a constant, also through buffers and inverters."""
    net = pin_net.get((flop, "D"))
    for _ in range(8):
        if net is None or any(owner == "PIN" for owner, pin in placed["nets"][net][0]):
            return True
        if net not in driver:
            return True
        source, pin = driver[net]
        master = placed["components"][source][0]
        if "tie" in master:
            return True
        if "CLK" in macros[master]["pins"]:
            return clock_of(source) != clock
        if not re.search(r"_(buf|inv)_", master) or (source, "A") not in pin_net:
            return False
        net = pin_net[(source, "A")]
    return False


scan_flops = {name for name, (master, place) in placed["components"].items() if "SCD" in macros[master]["pins"]}
chains = []
seen = set()
for index in range(8):
    chain = []
    net = port_net.get(f"scan_in[{index}]")
    while True:
        reach = behind_buffers(net)
        if any(pin == f"scan_out[{index}]" for other in reach for owner, pin in placed["nets"][other][0] if owner == "PIN"):
            break
        following = [inst for other in reach for inst, pin in loads.get(other, []) if pin == "SCD"]
        if len(following) != 1:
            fail(f"chain {index} branches or breaks after {len(chain)} flops")
            break
        flop = following[0]
        if flop in seen:
            fail(f"chain {index} meets {flop} a second time")
            break
        seen.add(flop)
        chain.append(flop)
        net = pin_net.get((flop, "Q"))
    chains.append(chain)
if seen != scan_flops:
    fail(f"{len(scan_flops - seen)} scan flops are in no chain")
core = [len(chain) for chain in chains[:-1]]
if core and min(core) > 0:
    spread = (max(core) - min(core)) / max(core)
    print(f"chains {[len(chain) for chain in chains]}, clk_core spread {100 * spread:.1f}%")
    if spread > number("chain_balance"):
        fail(f"clk_core chains spread {100 * spread:.1f}%, over {100 * number('chain_balance'):.0f}%")
for index, chain in enumerate(chains):
    wanted = "clk_core" if index < int(config["core_chains"]) else "clk_cfg"
    others = [flop for flop in chain if clock_of(flop) != wanted]
    if others:
        fail(f"chain {index} holds {len(others)} flops not on {wanted}, such as {others[0]}")
    if chain and first_stage(chain[-1], wanted):
        fail(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")

print(f"{len(failures)} failed" if failures else "floorplan and scan check passed")
sys.exit(1 if failures else 0)
