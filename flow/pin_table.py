import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="Pin table of the block from the routed DEF and the standalone constraints of each mode: "
    "direction, edge, layer, place along the edge, clock and budget, one row a bus or port.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="standalone constraints of a mode")
parser.add_argument("--out", required=True, help="file that gets the table as reStructuredText")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL pin table: {text}")
    sys.exit(1)


text = open(arguments.def_file).read()
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / dbu for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
pins = {}
for statement in section.split(";"):
    header = re.search(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE (\S+)", statement)
    if not header or header.group(3) != "SIGNAL":
        continue
    box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\b", statement)
    if not box or not place:
        fail(f"pin {header.group(1)} has no shape, or is turned")
    x, y = (float(value) / dbu for value in place.groups())
    x0, y0, x1, y1 = (float(value) / dbu for value in box.groups()[1:])
    left, bottom, right, top = x + x0, y + y0, x + x1, y + y1
    edges = [name for name, touches in (("west", left <= die[0] + 1e-3), ("east", right >= die[2] - 1e-3),
                                         ("south", bottom <= die[1] + 1e-3), ("north", top >= die[3] - 1e-3)) if touches]
    if not edges:
        fail(f"pin {header.group(1)} lies on no edge")
    along = (bottom + top) / 2 if edges[0] in ("west", "east") else (left + right) / 2
    pins[header.group(1)] = {"direction": header.group(2).lower(), "edge": edges[0], "layer": box.group(1), "along": along}
if not pins:
    fail(f"{arguments.def_file} has no signal pins")


def ports_in(words):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", words)


# per mode and port: clock, delays, case value and bounds, from the written constraints
modes = []
budgets = collections.defaultdict(dict)
clocks = {}
for text in arguments.sdc:
    mode, _, path = text.partition("=")
    modes.append(mode)
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            for port in ports_in(line):
                clocks[port] = name
                budgets[port][mode] = {"clock": name, "period": float(re.search(r"-period (\S+)", line).group(1))}
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            side = "max" if "-max" in words else "min"
            for port in ports_in(line):
                entry = budgets[port].setdefault(mode, {"clock": clock})
                entry[side] = float(words[1])
        elif words[0] == "set_case_analysis":
            for port in ports_in(line):
                budgets[port].setdefault(mode, {})["case"] = words[1]
        elif words[0] == "set_max_delay" and "-from" in words and "get_ports" in line:
            for port in ports_in(line):
                budgets[port].setdefault(mode, {})["bound"] = float(words[-1])


def budget(port, mode):
    entry = budgets.get(port, {}).get(mode)
    if not entry:
        return "none"
    if "period" in entry:
        return f"clock, {entry['period']:g} ns"
    if "case" in entry:
        return f"held at {entry['case']}"
    if "bound" in entry:
        return f"bound {entry['bound']:g} ns"
    if "max" not in entry or "min" not in entry:
        fail(f"{port} has no max and min delay in {mode}")
    return f"{entry['max']:g} / {entry['min']:g}"


# a row a bus, or a group of its bits that share edge, layer, clock and budgets and lie together
GAP = 20.0


def bit(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else None


def ranges(bits):
    """Bits as descending ranges, such as 31:24,7."""
    bits = sorted(bits, reverse=True)
    runs = [[bits[0], bits[0]]]
    for value in bits[1:]:
        if value == runs[-1][1] - 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


groups = collections.OrderedDict()
for port in sorted(pins):
    pin = pins[port]
    base = re.sub(r"\[\d+\]$", "", port)
    clock = "" if port in clocks else next((entry["clock"] for entry in budgets.get(port, {}).values() if entry.get("clock")), "")
    key = (base, pin["direction"], pin["edge"], pin["layer"], clock) + tuple(budget(port, mode) for mode in modes)
    groups.setdefault(key, []).append(port)
rows = []
for key, ports in groups.items():
    ports.sort(key=lambda port: pins[port]["along"])
    cluster = [ports[0]]
    for port in ports[1:] + [None]:
        if port is not None and pins[port]["along"] - pins[cluster[-1]]["along"] <= GAP:
            cluster.append(port)
            continue
        rows.append((key, cluster))
        cluster = [port]
rows.sort(key=lambda row: (row[0][0], -max(bit(port) or 0 for port in row[1])))

lines = [".. list-table::", "   :header-rows: 1", "",
         "   * - port", "     - dir", "     - edge", "     - layer", "     - place along the edge, um", "     - clock"]
lines += [f"     - {mode}: max / min, ns" for mode in modes]
for key, ports in rows:
    base, direction, edge, layer, clock = key[:5]
    bits = [bit(port) for port in ports if bit(port) is not None]
    name = f"{base}[{ranges(bits)}]" if bits else ports[0]
    places = [pins[port]["along"] for port in ports]
    place = f"{min(places):.2f} to {max(places):.2f}" if len(places) > 1 else f"{places[0]:.2f}"
    lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {edge}", f"     - {layer}", f"     - {place}",
              f"     - {clock}"] + [f"     - {value}" for value in key[5:]]
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"pin table: {len(pins)} pins in {len(rows)} rows into {arguments.out}")
