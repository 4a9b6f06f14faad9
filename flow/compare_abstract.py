import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compares the outline and the pins of two abstracts, shape for shape.")
parser.add_argument("reference", help="abstract of the release that the chip holds now")
parser.add_argument("candidate", help="abstract that is to take its place")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL abstract comparison: {text}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    outline = {}
    pins = []
    shapes = {}
    properties = {}
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "FOREIGN") and pin is None and not in_obstruction:
            outline[keyword] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = words[1]
            pins.append(pin)
            shapes[pin] = []
            properties[pin] = {}
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif in_obstruction:
            continue
        elif pin is not None and keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and keyword == "PORT":
            in_port = True
            layer = None
        elif pin is not None and keyword == "END" and len(words) == 1 and in_port:
            in_port = False
        elif pin is not None and in_port and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and keyword == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: unreadable pin shape")
            shapes[pin].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif pin is not None and in_port:
            fail(f"{path}:{number}: unread line in a pin's port: {line.strip()}")
        elif pin is not None and keyword in ("DIRECTION", "USE", "SHAPE"):
            properties[pin][keyword] = words[1]
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            macro = "done"
    if macro != "done":
        fail(f"{path}: no complete MACRO")
    if not pins:
        fail(f"{path}: no pins")
    return outline, pins, shapes, properties


reference = read(arguments.reference)
candidate = read(arguments.candidate)
differences = []

for keyword in sorted(set(reference[0]) | set(candidate[0])):
    if reference[0].get(keyword) != candidate[0].get(keyword):
        differences.append(f"{keyword}: {reference[0].get(keyword)} against {candidate[0].get(keyword)}")

if reference[1] != candidate[1]:
    missing = [pin for pin in reference[1] if pin not in candidate[1]]
    added = [pin for pin in candidate[1] if pin not in reference[1]]
    if missing or added:
        differences.append(f"pins missing {missing[:10]}, pins added {added[:10]}")
    else:
        first = next(index for index, pair in enumerate(zip(reference[1], candidate[1])) if pair[0] != pair[1])
        differences.append(f"pin order differs from position {first} ({reference[1][first]} against {candidate[1][first]})")

shape_count = 0
for pin in reference[1]:
    if pin not in candidate[2]:
        continue
    old = sorted(reference[2][pin])
    new = sorted(candidate[2][pin])
    shape_count += len(old)
    if old != new:
        differences.append(f"pin {pin}: shapes {old[:3]} against {new[:3]}")
    if reference[3][pin] != candidate[3][pin]:
        differences.append(f"pin {pin}: {reference[3][pin]} against {candidate[3][pin]}")

for line in differences[:40]:
    print(line)
if differences:
    fail(f"{len(differences)} differences")
print(f"PASS abstract comparison: outline {reference[0].get('SIZE')}, {len(reference[1])} pins in the same order, "
      f"{shape_count} pin shapes equal")
