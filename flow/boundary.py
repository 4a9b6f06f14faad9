import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser(
    description="How far the shapes of each layer of the merged GDS reach beyond the die at each edge, for the "
    "keep-outs that a neighbour must leave.")
parser.add_argument("gds")
parser.add_argument("def_file", help="the routed layout, for its die")
parser.add_argument("layers", help="KLayout layer properties (.lyp), for the layers' names")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL boundary: {text}")
    sys.exit(1)


names = {}
for item in tree.parse(arguments.layers).getroot().iter("properties"):
    source = item.findtext("source", "")
    found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
    if found:
        names[(int(found.group(1)), int(found.group(2)))] = item.findtext("name", source)

die = None
for line in open(arguments.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        break
if die is None:
    fail(f"{arguments.def_file} has no die area")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# strips just outside each edge; a shape that reaches beyond the die overlaps one of them
MARGIN = 20.0
strips = {"west": db.DBox(die[0] - MARGIN, die[1] - MARGIN, die[0], die[3] + MARGIN),
          "south": db.DBox(die[0] - MARGIN, die[1] - MARGIN, die[2] + MARGIN, die[1]),
          "east": db.DBox(die[2], die[1] - MARGIN, die[2] + MARGIN, die[3] + MARGIN),
          "north": db.DBox(die[0] - MARGIN, die[3], die[2] + MARGIN, die[3] + MARGIN)}
lines = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    reach = {}
    for edge, strip in strips.items():
        box = strip.to_itype(layout.dbu)
        outside = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if outside.is_empty():
            continue
        extent = outside.bbox().to_dtype(layout.dbu)
        reach[edge] = {"west": die[0] - extent.left, "south": die[1] - extent.bottom,
                       "east": extent.right - die[2], "north": extent.top - die[3]}[edge]
    edges = ", ".join(f"{edge} {value:.3f}{' or more' if value >= MARGIN else ''}" for edge, value in reach.items() if value > 0)
    if edges:
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        lines.append(f"{name}\t{info.layer}/{info.datatype}\t{edges}")
if not lines:
    lines.append("nothing beyond the die")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
