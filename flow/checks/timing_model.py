import argparse
import collections
import fnmatch
import re
import sys
import textwrap

parser = argparse.ArgumentParser(
    description="Timing model against the block: writes a one-cell wrapper for the model, and compares the "
    "setup, hold and clock-to-output of each port group as the timer read them from the model and from the block.")
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="a netlist with the block's ports and one instance of the model")
wrapper.add_argument("netlist", help="the block's netlist, for its ports")
wrapper.add_argument("model", help="Liberty model of the block")
wrapper.add_argument("out")
compare = commands.add_parser("compare", help="the table of both sides, one pair of port tables a corner")
compare.add_argument("--group", action="append", required=True, metavar="DIRECTION:NAME:PATTERNS[:QUANTITIES]",
                     help="a port group, such as in:smp_*:smp_valid,smp_data*,smp_tag*; by default every "
                     "quantity of its direction is expected")
compare.add_argument("--rst", help="file that gets a table for each mode, block and model at each corner, as "
                     "reStructuredText; labels are then MODE/CORNER")
compare.add_argument("pairs", nargs="+", metavar="LABEL=BLOCK.tsv,MODEL.tsv")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL timing model: {text}")
    sys.exit(1)


def block_ports(path):
    """(direction, name, range) of each port of the netlist's first module."""
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} holds no module")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(3), re.M)
    if not ports:
        fail(f"{path} declares no port")
    return module.group(1), [(direction, name, width.strip()) for direction, width, name in ports]


def model_pins(path):
    """Cell name and the names of its pins and buses."""
    cell = None
    names = set()
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found and cell is None:
            cell = found.group(1)
        found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\[]+)', line)
        if found and cell:
            names.add(found.group(2))
    if cell is None:
        fail(f"{path} holds no cell")
    return cell, names


def write_wrapper():
    top, ports = block_ports(arguments.netlist)
    cell, names = model_pins(arguments.model)
    if cell != top:
        fail(f"the model's cell is {cell}, the netlist's module {top}")
    lines = [f"module {top}_model ({', '.join(name for _, name, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, name, width in ports]
    # a port that the model lacks stays open, so that its group shows as missing
    connections = [f".{name}({name})" for _, name, _ in ports if name in names]
    lines += [f"  {cell} u_block ({', '.join(connections)});", "endmodule", ""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"wrapper: {len(connections)} of {len(ports)} ports joined to {cell}")


# port tables from flow/checks/port_timing.tcl: port, direction, quantity, value in ns, clock, and
# whether a clocked check or a bound gave the value
QUANTITIES = {"in": ("setup", "hold"), "out": ("output_max", "output_min")}


def read_table(path):
    found = collections.defaultdict(dict)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    for number, line in enumerate(lines, start=1):
        words = line.split("\t")
        if len(words) != 6 or words[1] not in QUANTITIES or words[2] not in QUANTITIES[words[1]] \
                or words[5] not in ("check", "bound"):
            fail(f"{path} line {number} is not a port timing: {line}")
        try:
            value = float(words[3])
        except ValueError:
            fail(f"{path} line {number} has no number: {line}")
        found[(words[1], words[0])][words[2]] = (value, words[4], words[5])
    return found


def worst(table, direction, patterns, quantity):
    """The binding value of a quantity over the ports of a group, with its port and clock."""
    values = [(value, port, clock, kind) for (side, port), quantities in table.items() if side == direction
              and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)
              for name, (value, clock, kind) in quantities.items() if name == quantity]
    if not values:
        return None
    # the latest setup, hold and output, but the earliest of the early outputs
    return min(values) if quantity == "output_min" else max(values)


def largest(rows):
    """The largest difference of clocked checks and of bounds, each as (difference, label, group, quantity)."""
    found = {}
    for label, name, quantity, block, model, difference in rows:
        if difference is None:
            continue
        kind = block[3]
        if kind not in found or abs(difference) > abs(found[kind][0]):
            found[kind] = (difference, label, name, quantity)
    return found


def describe(kind, entry, rst=False):
    difference, label, name, quantity = entry
    what = "a clocked check" if kind == "check" else "a bound in place of a check"
    group = f"``{name}``" if rst and "_" in name else name
    where = label.partition("/")[2] if rst else label
    return f"{difference:+.3f} ns for {what} ({group} {quantity.replace('_', ' ')} at {where})"


def write_rst(rows):
    """One table a mode: each group and quantity, with block / model at each corner, in ns."""
    modes = {}
    for row in rows:
        label, name, quantity, block, model, difference = row
        mode, _, corner = label.partition("/")
        table = modes.setdefault(mode, {"corners": [], "cells": {}, "rows": []})
        if corner not in table["corners"]:
            table["corners"].append(corner)
        text = " / ".join("missing" if side is None else f"{side[0]:.3f}" for side in (block, model))
        table["cells"].setdefault((name, quantity), {})[corner] = text
        table["rows"].append(row)
    lines = []
    for mode, table in modes.items():
        lines += [f".. list-table:: {mode} mode, block / model in ns", "   :header-rows: 1", ""]
        header = ["group", "quantity"] + table["corners"]
        body = [[f"``{name}``" if "_" in name else name, quantity.replace("_", " ")]
                + [cells.get(corner, "") for corner in table["corners"]] for (name, quantity), cells in table["cells"].items()]
        for row in [header] + body:
            lines += [f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(row)]
        found = largest(table["rows"])
        if found:
            lines += [""] + textwrap.wrap(f"Largest difference in {mode} mode: " + ", and ".join(
                describe(kind, entry, rst=True) for kind, entry in sorted(found.items())) + ".", 100, break_on_hyphens=False)
        lines.append("")
    with open(arguments.rst, "w") as out:
        out.write("\n".join(lines))


def compare_tables():
    groups = []
    for text in arguments.group:
        parts = text.split(":")
        if len(parts) not in (3, 4) or parts[0] not in QUANTITIES:
            fail(f"group {text} is not DIRECTION:NAME:PATTERNS[:QUANTITIES]")
        quantities = parts[3].split(",") if len(parts) == 4 else list(QUANTITIES[parts[0]])
        if not set(quantities) <= set(QUANTITIES[parts[0]]):
            fail(f"group {text} names a quantity that its direction lacks")
        groups.append((parts[0], parts[1], parts[2].split(","), quantities))
    rows = []
    missing = []
    for pair in arguments.pairs:
        label, _, files = pair.partition("=")
        paths = files.split(",")
        if len(paths) != 2:
            fail(f"{pair} is not LABEL=BLOCK.tsv,MODEL.tsv")
        block, model = read_table(paths[0]), read_table(paths[1])
        for direction, name, patterns, quantities in groups:
            for quantity in quantities:
                sides = [worst(table, direction, patterns, quantity) for table in (block, model)]
                for side, value in zip(("block", "model"), sides):
                    if value is None:
                        missing.append(f"{label} {name} {quantity}: no timing from the {side}")
                difference = None if None in sides else sides[1][0] - sides[0][0]
                rows.append((label, name, quantity, sides[0], sides[1], difference))

    def cell(value):
        return "missing" if value is None else f"{value[0]:.3f}"

    header = ("view", "group", "quantity", "block ns", "model ns", "model - block", "binding port (block)", "clock", "by")
    table = [header] + [(label, name, quantity, cell(block), cell(model),
                         "" if difference is None else f"{difference:+.3f}",
                         block[1] if block else "", (block or model or ("", "", ""))[2], (block or model or ("", "", "", ""))[3])
                        for label, name, quantity, block, model, difference in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if arguments.rst:
        write_rst(rows)
    for kind, entry in sorted(largest(rows).items()):
        print(f"largest difference: {describe(kind, entry)}")
    if missing:
        for line in missing:
            print(f"missing: {line}")
        fail(f"{len(missing)} port group quantities are missing from one side")
    print("PASS timing model: every port group timed on both sides")


if arguments.command == "wrapper":
    write_wrapper()
else:
    compare_tables()
