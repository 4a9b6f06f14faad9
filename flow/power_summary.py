import argparse
import csv
import json
import re
import sys

import numpy

from png_image import write_png

parser = argparse.ArgumentParser(
    description="Power, tap currents and static drop of each supply rail from sign-off's drop analysis at the "
    "workload's power, scaled to the power of the requirement, with a drop map of each rail.")
parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its power and ir checks")
parser.add_argument("--def", dest="def_file", required=True, help="the layout that was analysed, for its outline and taps")
parser.add_argument("--scale", type=float, required=True, help="power of the requirement over the analysed power")
parser.add_argument("--maps", help="folder that gets a drop map of each rail, drop_NET.png")
parser.add_argument("--rst", help="file that gets the tables as reStructuredText")
parser.add_argument("--pixel", type=float, default=6.0, help="microns a pixel of the drop map")
arguments = parser.parse_args()

# tap currents must add up to the rail's current within this share
BALANCE = 0.02


def fail(text):
    print(f"FAIL power summary: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


report = json.loads(read(f"{arguments.signoff}/report.json"))
checks = report.get("checks", {})
for name in ("power", "ir"):
    if checks.get(name, {}).get("status") != "pass":
        fail(f"the sign-off run in {arguments.signoff} has no passed {name} check")
power_mw = checks["power"]["figures"]["power_mw"]["value"]
total = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0] if total else "")
if not found:
    fail("the power check names no run, mode and corner")
run, mode, corner = found.groups()

# die and supply pins of the layout
text = read(arguments.def_file)
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / dbu for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
taps = {}
grounds = set()
for statement in pins_section.split(";"):
    header = re.search(r"- (\S+) \+ NET (\S+) .*\+ USE (POWER|GROUND)", statement)
    if not header:
        continue
    if header.group(3) == "GROUND":
        grounds.add(header.group(2))
    for port in statement.split("+ PORT")[1:]:
        box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", port)
        x, y = (float(value) / dbu for value in place.groups())
        x0, y0, x1, y1 = (float(value) / dbu for value in box.groups()[1:])
        taps.setdefault(header.group(2), []).append((box.group(1), (x + x0, y + y0, x + x1, y + y1)))
if not taps:
    fail(f"{arguments.def_file} has no supply pins")

# the supply's voltage, from the power rail's analysis; drops count against it on both rails
levels = {}
for net in taps:
    supply = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+) V", read(f"{arguments.signoff}/ir/{net}.log"))
    if not supply:
        fail(f"{arguments.signoff}/ir/{net}.log gives no supply voltage")
    levels[net] = float(supply.group(1))
volts = max(levels.values())
if volts <= 0 or any(levels[net] != 0 for net in grounds):
    fail(f"the analyses give supplies of {levels}")

# instances that draw power at the workload; the decap cells' leakage alone is left out, so that
# the worst drop names a cell that switches
drawing = {}
with open(f"{arguments.signoff}/power/instances.tsv") as source:
    rows = csv.reader(source, delimiter="\t")
    header = next(rows, [])
    if "instance" not in header or "total_w" not in header:
        fail("power/instances.tsv has no instance and total_w columns")
    for row in rows:
        if "cell" in header and re.fullmatch(r"sg13g2_decap_\d+", row[header.index("cell")]):
            continue
        drawing[row[header.index("instance")]] = float(row[header.index("total_w")])

rails = {}
for net, pins in sorted(taps.items()):
    ground = net in grounds

    # worst static drop at the pin of a cell or macro that draws power
    worst = None
    points = []
    with open(f"{arguments.signoff}/ir/{net}.voltage.csv") as source:
        rows = csv.reader(source)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{net}.voltage.csv is not a voltage file of the drop analysis")
        for row in rows:
            instance, _, _, x, y, voltage = row
            drop = float(voltage) if ground else volts - float(voltage)
            points.append((float(x), float(y), drop))
            if drawing.get(instance, 0.0) > 0 and (worst is None or drop > worst[0]):
                worst = (drop, instance, float(x), float(y))
    if worst is None:
        fail(f"{net}.voltage.csv holds no pin")

    # current through each tap: the segments that leave its source nodes, which are the grid's nodes
    # inside its pin or, where none lies inside, the nearest one
    segments = []
    with open(f"{arguments.signoff}/ir/{net}.current.csv") as source:
        rows = csv.reader(source)
        if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                                "Node1 Y location", "Current"]:
            fail(f"{net}.current.csv is not a current file of the drop analysis")
        for row in rows:
            segments.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), abs(float(row[6]))))
    currents = []
    for layer, box in pins:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nodes = {node for segment in segments for node in segment[:2] if node[0] == layer
                 and abs(node[1] - centre[0]) < 50 and abs(node[2] - centre[1]) < 50}
        if not nodes:
            fail(f"no {layer} node of {net} lies near its tap at {centre}")
        sources = {node for node in nodes if box[0] - 1e-3 <= node[1] <= box[2] + 1e-3 and box[1] - 1e-3 <= node[2] <= box[3] + 1e-3}
        if not sources:
            sources = {min(nodes, key=lambda node: (node[1] - centre[0]) ** 2 + (node[2] - centre[1]) ** 2)}
        currents.append(sum(amperes for start, end, amperes in segments if (start in sources) != (end in sources)))
    rail = power_mw / volts
    if abs(sum(currents) * 1e3 - rail) > BALANCE * rail:
        fail(f"the taps of {net} carry {sum(currents) * 1e3:.2f} mA, not the {rail:.2f} mA of {power_mw:.2f} mW at {volts:g} V")
    rails[net] = {"volts": volts, "worst": worst, "points": points, "pins": pins, "currents": currents, "rail": rail}


# drop maps: each pixel the worst drop of the pins in it, white for none to dark red for the rail's
# worst, grey where no pin lies; taps in black, and a scale bar under the map
if arguments.maps:
    width = int((die[2] - die[0]) / arguments.pixel + 0.5)
    height = int((die[3] - die[1]) / arguments.pixel + 0.5)
    ramp = numpy.array([[255, 255, 255], [255, 220, 120], [240, 120, 40], [180, 20, 20], [90, 0, 0]], dtype=float)

    def colour(share):
        position = numpy.clip(share, 0, 1) * (len(ramp) - 1)
        low = numpy.floor(position).astype(int).clip(0, len(ramp) - 2)
        fraction = (position - low)[..., None]
        return (ramp[low] * (1 - fraction) + ramp[low + 1] * fraction).astype(numpy.uint8)

    for net, rail in rails.items():
        worst = numpy.full((height, width), -1.0)
        data = numpy.array(rail["points"])
        columns = ((data[:, 0] - die[0]) / arguments.pixel).astype(int).clip(0, width - 1)
        rows = (height - 1 - ((data[:, 1] - die[1]) / arguments.pixel).astype(int)).clip(0, height - 1)
        numpy.maximum.at(worst, (rows, columns), data[:, 2])
        # a pixel between two rows of pins takes the worse of its neighbours above and below
        gaps = worst < 0
        between = numpy.maximum(numpy.roll(worst, 1, axis=0), numpy.roll(worst, -1, axis=0))
        worst[gaps] = between[gaps]
        image = colour(worst / rail["worst"][0])
        image[worst < 0] = (200, 200, 200)
        for layer, box in rail["pins"]:
            x = int(((box[0] + box[2]) / 2 - die[0]) / arguments.pixel)
            y = height - 1 - int(((box[1] + box[3]) / 2 - die[1]) / arguments.pixel)
            image[max(y - 3, 0):y + 4, max(x - 3, 0):x + 4] = (0, 0, 0)
        bar = numpy.tile(colour(numpy.linspace(0, 1, width))[None, :, :], (12, 1, 1))
        gap = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
        write_png(f"{arguments.maps}/drop_{net}.png", numpy.concatenate([image, gap, bar]))

# report
lines = [f"power: {power_mw:.2f} mW on the run {run}, mode {mode}, at the {corner} corner, in {arguments.signoff}"]
for net, rail in rails.items():
    drop, instance, x, y = rail["worst"]
    lines.append(f"{net}: worst static drop {drop * 1e3:.2f} mV ({100 * drop / rail['volts']:.3f}%) at {instance} "
                 f"({x:.2f}, {y:.2f}); at {arguments.scale:g} times {arguments.scale * drop * 1e3:.2f} mV "
                 f"({100 * arguments.scale * drop / rail['volts']:.3f}%)")
    for (layer, box), amperes in zip(rail["pins"], rail["currents"]):
        lines.append(f"  tap {layer} ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}): {amperes * 1e3:.2f} mA, "
                     f"{arguments.scale * amperes * 1e3:.2f} mA at {arguments.scale:g} times")
    lines.append(f"  taps together {sum(rail['currents']) * 1e3:.2f} mA, the rail {rail['rail']:.2f} mA")
print("\n".join(lines))

if arguments.rst:
    out = [".. list-table:: tap currents", "   :header-rows: 1", "",
           "   * - rail", "     - tap, um", f"     - mA at {power_mw:.2f} mW", f"     - mA at {arguments.scale:g} times"]
    for net, rail in rails.items():
        for (layer, box), amperes in zip(rail["pins"], rail["currents"]):
            out += [f"   * - {net}", f"     - {layer} ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})",
                    f"     - {amperes * 1e3:.2f}", f"     - {arguments.scale * amperes * 1e3:.2f}"]
    out += ["", ".. list-table:: worst static drop", "   :header-rows: 1", "",
            "   * - rail", f"     - at {power_mw:.2f} mW", f"     - at {arguments.scale:g} times", "     - pin", "     - place, um"]
    for net, rail in rails.items():
        drop, instance, x, y = rail["worst"]
        out += [f"   * - {net}", f"     - {drop * 1e3:.2f} mV, {100 * drop / rail['volts']:.3f}%",
                f"     - {arguments.scale * drop * 1e3:.2f} mV, {100 * arguments.scale * drop / rail['volts']:.3f}%",
                f"     - ``{instance}``", f"     - ({x:.2f}, {y:.2f})"]
    with open(arguments.rst, "w") as target:
        target.write("\n".join(out) + "\n")
