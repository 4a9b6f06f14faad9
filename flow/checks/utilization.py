import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Utilization as the specification defines it: standard-cell area of the scan netlist before "
    "the clock tree and repair, plus macro area, over the core area of the final layout.")
parser.add_argument("--target", type=float, required=True, help="planned utilization, in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="in percentage points")
parser.add_argument("scan_def", help="layout after the flop swap")
parser.add_argument("final_def")
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL utilization: {text}")
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    blocks = set()
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and words[1] in ("BLOCK", "PAD"):
                blocks.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes, blocks


def read_def(path):
    """Core box in microns and the master of each component."""
    dbu = core = None
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            core = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components[found.group(1)] = found.group(2)
    if dbu is None or core is None or not components:
        fail(f"{path} has no units, die area or components")
    return core, components


sizes, blocks = read_lefs(arguments.lefs)
core, scan = read_def(arguments.scan_def)
final_core, final = read_def(arguments.final_def)
if core != final_core:
    fail(f"the core changed from {core} to {final_core} um")
missing = sorted({master for master in list(scan.values()) + list(final.values()) if master not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")

core_area = (core[2] - core[0]) * (core[3] - core[1])
cell_area = sum(sizes[master] for master in scan.values() if master not in blocks)
macro_area = sum(sizes[master] for master in final.values() if master in blocks)
scan_macros = sorted(name for name, master in scan.items() if master in blocks)
final_macros = sorted(name for name, master in final.items() if master in blocks)
if scan_macros != final_macros:
    fail("the macros of the scan netlist and of the final layout differ")
utilization = 100 * (cell_area + macro_area) / core_area

# the final figure, with the tree, repair and delay cells but without fill, for comparison only
physical = re.compile(r"sg13g2_(fill|decap)_\d+")
final_cells = sum(sizes[master] for master in final.values() if master not in blocks and not physical.fullmatch(master))
final_utilization = 100 * (final_cells + macro_area) / core_area

print(f"utilization {utilization:.2f}% (target {arguments.target:g}% within {arguments.tolerance:g} points): "
      f"cells {cell_area:.0f} um2 in the scan netlist, macros {macro_area:.0f} um2, "
      f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
print(f"final layout without fill {final_utilization:.2f}%: cells {final_cells:.0f} um2, "
      f"{100 * (final_cells - cell_area) / cell_area:+.1f}% of cell area from the tree and repair")
if abs(utilization - arguments.target) > arguments.tolerance:
    fail(f"{utilization:.2f}% is not the planned {arguments.target:g}%")
print("PASS utilization")
