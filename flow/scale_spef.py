import argparse
import sys

parser = argparse.ArgumentParser(
    description="Writes a SPEF file with every capacitance, ground and coupling, multiplied by a factor; "
    "resistances and names are kept.")
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL scale spef: {text}")
    sys.exit(1)


def scaled(words, number):
    try:
        value = float(words[-1])
    except ValueError:
        fail(f"{arguments.spef} line {number} ends in no number: {' '.join(words)}")
    return " ".join(words[:-1] + [f"{value * arguments.capacitance:.6g}"]) + "\n"


nets = 0
capacitances = 0
section = None
unit = None
with open(arguments.spef) as source, open(arguments.out, "w") as target:
    for number, line in enumerate(source, start=1):
        words = line.split()
        key = words[0] if words else ""
        if key == "*C_UNIT":
            unit = words[1:]
        elif key == "*D_NET":
            nets += 1
            line = scaled(words, number)
        elif key in ("*CONN", "*CAP", "*RES", "*END"):
            section = key
        elif section == "*CAP" and key and not key.startswith("*"):
            capacitances += 1
            line = scaled(words, number)
        target.write(line)

if unit is None or nets == 0 or capacitances == 0:
    fail(f"{arguments.spef} has no capacitance unit, net or capacitance")
print(f"scale spef: {nets} nets, {capacitances} capacitances times {arguments.capacitance:g} "
      f"({' '.join(unit)}) into {arguments.out}")
