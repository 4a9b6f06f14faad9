import argparse
import csv
import json
import re
import sys

import numpy

from png_image import write_png

parser = argparse.ArgumentParser(
    description="Decap cells by fifth of the strip, power at each corner with the decap's leakage, and an estimate "
    "of the supply droop from one cycle's charge against the capacitance inside the outline.")
parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
parser.add_argument("--capacitance", required=True, help="the decap cells' table of the circuit simulator")
parser.add_argument("--nodes", required=True, help="the signal nets' capacitance at the signed corner")
parser.add_argument("--sdc", required=True, help="constraints that give clk_core's period")
parser.add_argument("--runs", nargs="+", required=True, metavar="CORNER=FOLDER",
                    help="sign-off runs with the power check, one a corner (slow, typ, fast)")
parser.add_argument("--rst-corners", help="file that gets the power table as reStructuredText")
parser.add_argument("--map", help="picture of the decap capacitance over the block, PNG")
parser.add_argument("--lef", nargs="*", default=[], help="the macros' LEF, for their outlines in the picture")
parser.add_argument("--pixel", type=float, default=5.0, help="microns a pixel of the picture")
parser.add_argument("--bin", type=float, default=40.0, help="microns a side of the squares whose decap the picture shades")
parser.add_argument("--rst-decap", help="file that gets the decap table and the droop estimate as reStructuredText")
arguments = parser.parse_args()

DECAP = re.compile(r"sg13g2_decap_\d+")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(text):
    print(f"FAIL decoupling summary: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def table(path, columns):
    rows = list(csv.DictReader(read(path).splitlines(), delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} has no rows with the columns {columns}")
    return rows


# measured capacitance and leakage of each cell at each corner
measured = {}
for row in table(arguments.capacitance, ["corner", "cell", "supply_V", "capacitance_fF", "leakage_nW"]):
    measured[(row["corner"], row["cell"])] = (float(row["capacitance_fF"]), float(row["leakage_nW"]), float(row["supply_V"]))

# decap cells of the layout by fifth of the core, one a tap pair
text = read(arguments.def_file)
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / dbu for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
fifth = (die[2] - die[0]) / 5
counts = [dict() for _ in range(5)]
places = []
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    master = found.group(2)
    if DECAP.fullmatch(master):
        index = min(4, int((float(found.group(3)) / dbu - die[0]) / fifth))
        counts[index][master] = counts[index].get(master, 0) + 1
        places.append((float(found.group(3)) / dbu, float(found.group(4)) / dbu, master))
cells = sorted({master for count in counts for master in count}, reverse=True)
if not cells:
    fail(f"{arguments.def_file} holds no decap cells")
for cell in cells:
    for corner in CORNER_NAMES:
        if (corner, cell) not in measured:
            fail(f"{cell} has no measurement at the {corner} corner")


def capacitance_pf(count, corner):
    return sum(number * measured[(corner, cell)][0] for cell, number in count.items()) / 1000


# power at each corner, and the decap's own share of the leakage
runs = {}
for item in arguments.runs:
    corner, _, folder = item.partition("=")
    if corner not in CORNER_NAMES:
        fail(f"unknown corner {corner}")
    report = json.loads(read(f"{folder}/report.json"))
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"the sign-off run in {folder} has no passed power check")
    named = [item["text"] for item in check["items"] if item["name"] == "total"]
    if not named or CORNER_NAMES[corner] not in named[0]:
        fail(f"the power check in {folder} was not run at {CORNER_NAMES[corner]}")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    decap_w = 0.0
    decap_count = 0
    for row in table(f"{folder}/power/instances.tsv", ["instance", "cell", "leakage_w", "total_w"]):
        if DECAP.fullmatch(row["cell"]):
            decap_w += float(row["leakage_w"])
            decap_count += 1
    if decap_count != sum(sum(count.values()) for count in counts):
        fail(f"the power run in {folder} holds {decap_count} decap cells, the layout another count")
    runs[corner] = (figures, decap_w, folder)
highest = max(runs, key=lambda corner: runs[corner][0]["power_mw"])

# droop: one cycle's charge at the corner of highest power, drawn before the grid supplies any,
# against the decap and the signal nets that do not switch in that cycle
period = re.search(r"create_clock -name clk_core -period ([0-9.]+)", read(arguments.sdc))
if not period:
    fail(f"{arguments.sdc} gives no period for clk_core")
period_ns = float(period.group(1))
volts = measured[(highest, cells[0])][2]
charge_pc = runs[highest][0]["power_mw"] / volts * period_ns
nodes = {row["kind"]: row for row in table(arguments.nodes, ["kind", "nets", "wire_pF", "pin_pF"])}
if "data" not in nodes:
    fail(f"{arguments.nodes} has no data nets")
node_pf = float(nodes["data"]["wire_pF"]) + float(nodes["data"]["pin_pF"])
switched_pf = charge_pc / volts
own_pf = node_pf - switched_pf
decap_pf = sum(capacitance_pf(count, highest) for count in counts)
droop_mv = charge_pc / (decap_pf + own_pf) * 1000
bare_mv = charge_pc / own_pf * 1000

# the picture: each square's decap capacitance at typ, white for none to dark green for the most,
# the macros in grey and the taps' columns marked under the strip
if arguments.map:
    width = int((die[2] - die[0]) / arguments.pixel + 0.5)
    height = int((die[3] - die[1]) / arguments.pixel + 0.5)
    columns = int((die[2] - die[0]) / arguments.bin) + 1
    rows = int((die[3] - die[1]) / arguments.bin) + 1
    squares = numpy.zeros((rows, columns))
    for x, y, master in places:
        squares[int((y - die[1]) / arguments.bin), int((x - die[0]) / arguments.bin)] += measured[("typ", master)][0]
    centres_x = (numpy.arange(width) + 0.5) * arguments.pixel
    centres_y = (height - numpy.arange(height) - 0.5) * arguments.pixel
    density = squares[(centres_y // arguments.bin).astype(int)[:, None], (centres_x // arguments.bin).astype(int)[None, :]]
    share = numpy.clip(density / max(density.max(), 1e-9), 0, 1)[..., None]
    image = (numpy.array([255, 255, 255]) * (1 - share) + numpy.array([0, 90, 40]) * share).astype(numpy.uint8)
    sizes = {}
    for path in arguments.lef:
        for found in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", read(path), re.M | re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    macro_boxes = []
    for found in re.finditer(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        if found.group(1) in sizes and sizes[found.group(1)][1] > 10:
            x, y = float(found.group(2)) / dbu, float(found.group(3)) / dbu
            macro_boxes.append((x, y, x + sizes[found.group(1)][0], y + sizes[found.group(1)][1]))
    for box in macro_boxes:
        x0, y0, x1, y1 = box
        image[max(0, height - int((y1 - die[1]) / arguments.pixel)):height - int((y0 - die[1]) / arguments.pixel),
              int((x0 - die[0]) / arguments.pixel):int((x1 - die[0]) / arguments.pixel)] = (200, 200, 200)
    marks = numpy.full((12, width, 3), 255, dtype=numpy.uint8)
    for index in range(5):
        x = int((index + 0.5) * fifth / arguments.pixel)
        marks[:, max(0, x - 2):x + 3] = (0, 0, 0)
    write_png(arguments.map, numpy.concatenate([image, marks]))

lines = [f"decap: {sum(sum(count.values()) for count in counts)} cells, "
         f"{sum(capacitance_pf(count, 'typ') for count in counts):.0f} pF at typ"]
for corner, (figures, decap_w, folder) in runs.items():
    lines.append(f"{corner}: {figures['power_mw']:.2f} mW, leakage {figures['leakage_power_mw']:.3f} mW, "
                 f"of which decap {decap_w * 1e6:.1f} uW ({folder})")
lines.append(f"droop at {highest}: {charge_pc:.0f} pC a cycle against {decap_pf:.0f} pF of decap and {own_pf:.0f} pF "
             f"of the cells' own: {droop_mv:.0f} mV ({100 * droop_mv / 1000 / volts:.1f}%), {bare_mv:.0f} mV without decap")
print("\n".join(lines))

if arguments.rst_decap:
    out = [".. list-table:: decap cells by fifth of the strip", "   :header-rows: 1", "",
           "   * - fifth, x in um", "     - taps at x, um"]
    out += [f"     - {cell}" for cell in cells]
    out += ["     - pF at typ", f"     - pF at {highest}"]
    for index, count in enumerate(counts):
        x0 = die[0] + index * fifth
        out += [f"   * - {x0:.0f} to {x0 + fifth:.0f}", f"     - {x0 + fifth / 2:.1f}"]
        out += [f"     - {count.get(cell, 0)}" for cell in cells]
        out += [f"     - {capacitance_pf(count, 'typ'):.0f}", f"     - {capacitance_pf(count, highest):.0f}"]
    out += ["   * - block", "     - all ten"]
    out += [f"     - {sum(count.get(cell, 0) for count in counts)}" for cell in cells]
    out += [f"     - {sum(capacitance_pf(count, 'typ') for count in counts):.0f}", f"     - {decap_pf:.0f}"]
    out += ["", ".. list-table:: supply droop estimate", "   :header-rows: 1", "",
            "   * - quantity", "     - value",
            f"   * - charge a clk_core cycle at {CORNER_NAMES[highest]}", f"     - {charge_pc:.0f} pC "
            f"({runs[highest][0]['power_mw']:.2f} mW, {volts:.2f} V, {period_ns:g} ns)",
            "   * - decap", f"     - {decap_pf:.0f} pF",
            "   * - signal nets, wires and pins", f"     - {node_pf:.0f} pF",
            "   * - less the charge over the supply", f"     - {switched_pf:.0f} pF",
            "   * - cells' own, estimated", f"     - {own_pf:.0f} pF",
            "   * - droop with the decap", f"     - {droop_mv:.0f} mV ({100 * droop_mv / 1000 / volts:.1f}%)",
            "   * - droop without it", f"     - {bare_mv:.0f} mV ({100 * bare_mv / 1000 / volts:.1f}%)"]
    with open(arguments.rst_decap, "w") as target:
        target.write("\n".join(out) + "\n")

if arguments.rst_corners:
    out = [".. list-table:: power of the workload at each corner, mW", "   :header-rows: 1", "",
           "   * - corner", "     - total", "     - internal", "     - switching", "     - leakage",
           "     - decap leakage", "     - clock", "     - macros", "     - sign-off run"]
    for corner in ("slow", "typ", "fast"):
        if corner not in runs:
            continue
        figures, decap_w, folder = runs[corner]
        out += [f"   * - {CORNER_NAMES[corner]}", f"     - {figures['power_mw']:.2f}", f"     - {figures['internal_power_mw']:.2f}",
                f"     - {figures['switching_power_mw']:.2f}", f"     - {figures['leakage_power_mw']:.3f}",
                f"     - {decap_w * 1e3:.4f}", f"     - {figures['clock_power_mw']:.2f}", f"     - {figures['macro_power_mw']:.2f}",
                "     - signed configuration" if corner == highest else f"     - ``{folder}``"]
    with open(arguments.rst_corners, "w") as target:
        target.write("\n".join(out) + "\n")
