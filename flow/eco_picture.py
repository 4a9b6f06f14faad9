"""The functional ECO's cells over the block's outline: the patch's cells, the repair's cells and
the new registers, the removed decap cells where they stood, and the SRAMs in grey.

python3 flow/eco_picture.py --start START.def --def FINAL.def --edits EDITS.json --removed LIST...
    --lef LEF... --out PICTURE.png [--width PIXELS]
"""
import argparse
import json
import re
import sys

import numpy

from png_image import write_png

WHITE = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (205, 205, 205)
PATCH = (200, 30, 30)
REPAIR = (30, 80, 200)
REGISTER = (0, 150, 60)
DECAP = (240, 160, 0)


def fail(message):
    sys.exit(f"eco_picture: {message}")


def macro_sizes(lefs):
    """The size of each block (the SRAMs) in the LEFs."""
    sizes = {}
    for path in lefs:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    block = False
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif name and block and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no block in the LEFs")
    return sizes


def read_def(path):
    """Units, die area and each placed component's master and lower left corner in um."""
    units = None
    die = None
    components = {}
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = place.match(line)
                if found:
                    name, master, x, y = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or placed components")
    scale = 1.0 / units
    return [value * scale for value in die], {name: (master, x * scale, y * scale)
                                             for name, (master, x, y) in components.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--removed", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, final = read_def(args.final)
    _, start = read_def(args.start)
    registers = {name.replace("\\", "") for name in json.load(open(args.edits))["new_registers"]}
    removed = []
    for path in args.removed:
        with open(path) as listing:
            for line in listing:
                words = line.split()
                if len(words) == 2 and words[0] == "decap":
                    removed.append(words[1].replace("\\", ""))

    x0, y0, x1, y1 = die
    width = args.width
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = numpy.full((height, width, 3), WHITE, dtype=numpy.uint8)

    def box(x, y, w, h, colour):
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + w - x0) * scale))
        top = height - max(int((y + h - y0) * scale), int((y - y0) * scale) + 1)
        bottom = height - int((y - y0) * scale)
        pixels[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = colour

    def dot(x, y, radius, colour):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        pixels[max(row - radius, 0):min(row + radius + 1, height),
               max(column - radius, 0):min(column + radius + 1, width)] = colour

    for name, (master, x, y) in final.items():
        if master in sizes:
            box(x, y, *sizes[master], MACRO)
    counts = {"decap": 0, "patch": 0, "repair": 0, "register": 0}
    for name in removed:
        if name not in start:
            fail(f"removed decap cell {name} is not in {args.start}")
        dot(start[name][1], start[name][2], 1, DECAP)
        counts["decap"] += 1
    for name, (master, x, y) in final.items():
        if name.startswith("eco_cell_"):
            dot(x, y, 1, PATCH)
            counts["patch"] += 1
        elif name.startswith("eco_"):
            dot(x, y, 1, REPAIR)
            counts["repair"] += 1
    for name in registers:
        if name not in final:
            fail(f"new register {name} is not in {args.final}")
        dot(final[name][1], final[name][2], 3, REGISTER)
        counts["register"] += 1
    pixels[0, :] = OUTLINE
    pixels[-1, :] = OUTLINE
    pixels[:, 0] = OUTLINE
    pixels[:, -1] = OUTLINE
    write_png(args.out, pixels)
    print(f"eco_picture: {counts['patch']} patch cells, {counts['repair']} repair cells, {counts['register']} new "
          f"registers, {counts['decap']} removed decap cells, {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    main()
