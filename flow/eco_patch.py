"""Netlist patch of a functional ECO, as an edit list for the layout tool.

The points where the routed netlist differs from the patched synthesis come from the equivalence
checker, run with registers paired by name on a copy of the routed netlist that holds the new
registers as unconnected stubs. The cones of those points and of the new registers are copied from
the patched synthesis, and the routed gates that then drive nothing are swept. Synthesis keeps no
name of an inner net, so a cone stops where simulation finds a release net of the same values.
"""
import argparse
import json
import copy
import math
import random
import re
import sys
from collections import defaultdict


def odb_name(token):
    """A Verilog identifier as the layout database names it."""
    if token.startswith("\\"):
        return token[1:].rstrip().replace("[", "\\[").replace("]", "\\]")
    return token


class Pins(dict):
    """A cell's pins; a bit of a bus pin (A_DOUT[3]) reads as the bus."""

    def __missing__(self, key):
        base = key.split("[")[0]
        if base != key and base in self:
            return self[base]
        raise KeyError(key)


# liberty: each cell's pins, directions and functions, and whether it stores
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"pins": Pins(), "kind": "logic"}
                cells[match.group(1)] = cell
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
            if match and cell is not None:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(2)] = pin
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["kind"] = "ff" if stripped.startswith("ff") else "latch"
            if cell is not None and pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= 1:
                cell = None
    return cells


# structural netlist: ports, instances and their connections
class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.instances = {}
        self.library = library
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for item in self.statements(body):
            words = item.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", item.strip(), re.S)
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if msb is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read ({item[:80]})")
            match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", item, re.S)
            if not match:
                raise ValueError(f"{path}: unread statement {item[:120]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, expression in self.pin_expressions(pins):
                items = re.findall(r"\\\S+\s|[^{},\s]+", expression)
                if expression.strip().startswith("{"):
                    for index, item in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = self.net_name(item)
                elif items:
                    connections[pin] = self.net_name(items[0])
            self.instances[odb_name(name)] = (master, connections)
        self.index()

    @staticmethod
    def statements(body):
        start = 0
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
            elif character == ";":
                yield body[start:position]
                start = position + 1
            position += 1

    @staticmethod
    def pin_expressions(text):
        """The .PIN(expression) pairs of an instance, escaped names and concatenations included."""
        position = 0
        while True:
            match = re.compile(r"\.(\w+)\s*\(").search(text, position)
            if not match:
                return
            position = match.end()
            depth = 1
            start = position
            while depth:
                character = text[position]
                if character == "\\":
                    while not text[position].isspace():
                        position += 1
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                position += 1
            yield match.group(1), text[start:position - 1]

    @staticmethod
    def net_name(token):
        token = token.strip() if not token.startswith("\\") else token
        if re.fullmatch(r"1'b[01]", token.strip()):
            return "constant_" + token.strip()[-1]
        return odb_name(token)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                raise ValueError(f"no library cell {master} for {name}")
            for pin, net in connections.items():
                direction = cell["pins"][pin]["direction"]
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        if cell["kind"] == "ff":
            return "flop"
        if cell["kind"] == "latch":
            return "gate"
        if master in MACROS:
            return "macro"
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if not outputs:
            return "passive"
        if cell["pins"][outputs[0]]["function"] in ("0", "1"):
            return "tie"
        return "logic"


MACROS = set()
POINT_PINS = {"data": "D", "clear or preset": "RESET_B"}


def read_points(path):
    """The points of the checker's report that differ or stay open: (state, register, kind)."""
    report = json.load(open(path))
    if report.get("verdict") == "EQUIVALENT":
        return []
    points = []
    for reason in report.get("reasons", []):
        if reason.get("code") != "points-left":
            sys.exit(f"eco_patch: the check ended with {reason.get('code')}: {reason.get('detail')}")
        if reason.get("objects_count") != len(reason.get("objects", [])):
            sys.exit("eco_patch: the check's list of points is cut short")
        for item in reason["objects"]:
            match = re.fullmatch(r"(differs|open) (\S+):(.+)", item)
            if not match:
                sys.exit(f"eco_patch: unread point {item}")
            state, name, kind = match.groups()
            points.append((state, name.replace("[", "\\[").replace("]", "\\]"), kind))
    if not points:
        sys.exit(f"eco_patch: the check gives {report.get('verdict')} and lists no point")
    return points


def read_def_places(path):
    """Instance origins and masters from the DEF's components."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                places[name] = (master, int(x), int(y))
    return places, units


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def next_in_chain(netlist, net):
    """The registers whose scan input a net reaches, also through buffers, inverters and delay cells."""
    found = []
    frontier = [net]
    seen = {net}
    while frontier:
        current = frontier.pop()
        for load, pin in netlist.loads.get(current, []):
            if not load:
                continue
            if pin == "SCD":
                found.append(load)
            elif pin == "A" and re.match(r"sg13g2_(buf_|dlygate|inv_)", netlist.instances[load][0]):
                connections = netlist.instances[load][1]
                output = connections.get("X", connections.get("Y"))
                if output and output not in seen:
                    seen.add(output)
                    frontier.append(output)
    return found


# bit-parallel simulation: every net's value over random frames, with registers, macro outputs,
# latches and input ports as free values keyed by name, so that like nets of two netlists match
def cell_functions(library):
    functions = {}
    for master, cell in library.items():
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"] and cell["kind"] == "logic":
                expression = re.sub(r"([A-Za-z_]\w*)", r"value['\1']", info["function"])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(master, pin)] = eval("lambda value: " + expression)
    return functions


def source_value(key, bits, seed):
    generator = random.Random(f"{seed}:{key}")
    quarter = bits // 4
    first = generator.getrandbits(bits)
    second = generator.getrandbits(bits)
    # half the frames uniform, a quarter mostly 0 and a quarter mostly 1
    low = (first & second) & ((1 << quarter) - 1)
    high = (first | second) & ((1 << quarter) - 1)
    return (first >> (2 * quarter) << (2 * quarter)) | (low << quarter) | high


def signatures(netlist, functions, bits, seed, held):
    mask = (1 << bits) - 1
    value = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = held[port] * mask if port in held else source_value(f"port:{port}", bits, seed)
    pending = {}
    readers = defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        kind = netlist.kind(name)
        cell = netlist.library[master]
        outputs = [(pin, net) for pin, net in connections.items() if cell["pins"][pin]["direction"] == "output"]
        if kind in ("flop", "macro"):
            for pin, net in outputs:
                value[net] = source_value(f"cell:{name}:{pin}", bits, seed)
        elif kind == "gate":
            for pin, net in outputs:
                value[net] = source_value(f"latch:{name}:{pin}", bits, seed)
        elif kind == "tie":
            for pin, net in outputs:
                value[net] = mask if cell["pins"][pin]["function"] == "1" else 0
        elif kind == "logic":
            inputs = [net for pin, net in connections.items() if cell["pins"][pin]["direction"] != "output"]
            pending[name] = len(inputs)
            for net in inputs:
                readers[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    for net in list(value):
        for name in readers.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    for net in {net for net in readers if net not in value and net.startswith("constant_")}:
        value[net] = mask if net.endswith("1") else 0
        for name in readers[net]:
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, connections = netlist.instances[name]
        cell = netlist.library[master]
        inputs = {pin: value[net] for pin, net in connections.items() if cell["pins"][pin]["direction"] != "output"}
        for pin, net in connections.items():
            if cell["pins"][pin]["direction"] == "output":
                value[net] = functions[(master, pin)](inputs) & mask
                for reader in readers.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
    return value


def match_index(netlist, value, bits, least):
    """Each informative value's net, the driver side of a buffer chain first."""
    index = {}
    rank = {}
    for net, bitvector in value.items():
        ones = bin(bitvector).count("1")
        if ones < least or ones > bits - least:
            continue
        driver = netlist.driver.get(net, ("", ""))[0]
        if not driver:
            order = 0 if net in netlist.ports else 3
        else:
            master = netlist.instances[driver][0]
            order = 2 if re.match(r"sg13g2_(buf_|dlygate)", master) else 1
        if bitvector not in index or (order, net) < rank[bitvector]:
            index[bitvector] = net
            rank[bitvector] = (order, net)
    return index


def tainted_nets(netlist, sources):
    """Nets that the given registers reach through logic alone."""
    found = set()
    frontier = list(sources)
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load and netlist.kind(load) == "logic":
                master, connections = netlist.instances[load]
                for other_pin, other in connections.items():
                    if netlist.library[master]["pins"][other_pin]["direction"] == "output":
                        frontier.append(other)
    return found


def verilog_name(net):
    if "\\[" in net or not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return "\\" + net.replace("\\[", "[").replace("\\]", "]") + " "
    return net


def write_incremental(base_path, out_path, added_cells, connects, removed, added_nets):
    """The base synthesis netlist with the patch: cells removed, pins reconnected, cells and nets added."""
    removed = set(removed)
    reconnect = defaultdict(dict)
    for name, pin, net in connects:
        reconnect[name][pin] = net
    header = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($")
    out = []
    lines = open(base_path).read().split("\n")
    index = 0
    done = set()
    while index < len(lines):
        line = lines[index]
        match = header.match(line)
        if match and added_nets:
            out.extend(f"  wire {verilog_name(net)};" for net in added_nets)
            added_nets = []
        if match:
            name = odb_name(match.group(2))
            end = index
            while lines[end].strip() != ");":
                end += 1
            if name in removed:
                done.add(name)
                index = end + 1
                continue
            if name in reconnect:
                block = lines[index:end + 1]
                for pin, net in reconnect[name].items():
                    pattern = re.compile(r"^(\s*\." + pin + r"\().*(\),?)$")
                    hits = [number for number, text in enumerate(block) if pattern.match(text)]
                    if len(hits) != 1:
                        raise ValueError(f"{name}/{pin} is not one line of the base netlist")
                    block[hits[0]] = pattern.sub(lambda item: item.group(1) + verilog_name(net) + item.group(2),
                                                 block[hits[0]])
                done.add(name)
                out.extend(block)
                index = end + 1
                continue
        if line == "endmodule":
            for cell, item in added_cells.items():
                pins = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(item["pins"].items()))
                out.append(f"  {item['master']} {verilog_name(cell)} (\n{pins}\n  );")
        out.append(line)
        index += 1
    missing = (removed | set(reconnect)) - done
    if missing:
        raise ValueError(f"not in the base netlist: {sorted(missing)[:5]}")
    open(out_path, "w").write("\n".join(out))


def sweep(netlist, connects, old_nets, used):
    """Old gates that drive nothing once the points are reconnected, swept back towards their inputs."""
    for name, pin, net in connects:
        old = None
        master, connections = netlist.instances[name]
        if pin != "SCD":
            old = connections.get(pin)
            connections[pin] = net
        if old:
            netlist.loads[old] = [item for item in netlist.loads[old] if item != (name, pin)]
    removed = []
    removed_nets = []
    queue = [net for net in old_nets if net]
    while queue:
        net = queue.pop()
        if net in removed_nets:
            continue
        loads = [item for item in netlist.loads.get(net, []) if item[0] == "" or netlist.kind(item[0]) != "passive"]
        diodes = [item[0] for item in netlist.loads.get(net, []) if item[0] and netlist.kind(item[0]) == "passive"]
        if loads or used[net]:
            continue
        driver = netlist.driver.get(net, ("", ""))[0]
        if not driver or netlist.kind(driver) not in ("logic", "tie"):
            continue
        master, connections = netlist.instances[driver]
        outputs = [other for pin, other in connections.items()
                   if netlist.library[master]["pins"][pin]["direction"] == "output"]
        if any([item for item in netlist.loads.get(other, []) if item[0] == "" or netlist.kind(item[0]) != "passive"]
               for other in outputs):
            continue
        removed.append(driver)
        removed.extend(diodes)
        removed_nets.extend(outputs)
        for pin, other in connections.items():
            if netlist.library[master]["pins"][pin]["direction"] != "output":
                netlist.loads[other] = [item for item in netlist.loads[other] if item[0] != driver]
                queue.append(other)
    return removed, removed_nets


def write_stubs(args):
    """The routed netlist with each new register of the patch as an unconnected stub."""
    library = read_liberty(args.lib)
    MACROS.update(args.macros)
    routed = Netlist(args.routed, library)
    patched = Netlist(args.patched, library)
    stubs = []
    for name in sorted(patched.instances):
        if patched.kind(name) != "flop" or name in routed.instances:
            continue
        master, connections = patched.instances[name]
        verilog = "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
        pins = ", ".join(f".{pin}(1'b0)" for pin in connections if library[master]["pins"][pin]["direction"] == "input")
        stubs.append(f" {master} {verilog} ({pins});\n")
    text = open(args.routed).read()
    end = text.rindex("endmodule")
    open(args.out, "w").write(text[:end] + "".join(stubs) + text[end:])
    print(f"eco_patch: {len(stubs)} new registers as stubs in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stubs", help="only write the routed netlist with the new registers as stubs to this file")
    parser.add_argument("--routed", required=True, help="the routed netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for places")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--scan-twins", nargs="+", help="pairs of plain and scan flop cells")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--chain-balance", type=float)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--points", help="the equivalence checker's report")
    parser.add_argument("--open", choices=["keep", "copy"], default="keep", help="what becomes of points left open")
    parser.add_argument("--edits", help="the edit list to write")
    parser.add_argument("--report", help="the summary to write (JSON)")
    parser.add_argument("--base", help="release synthesis netlist that takes the same patch")
    parser.add_argument("--base-out", help="the patched base netlist to write")
    parser.add_argument("--bits", type=int, default=4096, help="simulated frames for matching nets")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    if args.stubs:
        args.out = args.stubs
        write_stubs(args)
        return
    missing = [name for name in ("def_file", "lef", "scan_twins", "chains", "chain_balance", "points", "edits", "report")
               if getattr(args, name) is None]
    if missing:
        parser.error(f"a patch needs {', '.join(missing)}")

    MACROS.update(args.macros)
    library = read_liberty(args.lib)
    routed = Netlist(args.routed, library)
    patched = Netlist(args.patched, library)
    base = Netlist(args.base, library) if args.base else None
    twins = dict(zip(args.scan_twins[0::2], args.scan_twins[1::2]))
    print(f"eco_patch: routed netlist {len(routed.instances)} cells, patched synthesis {len(patched.instances)} cells")

    routed_flops = {name for name in routed.instances if routed.kind(name) == "flop"}
    patched_flops = {name for name in patched.instances if patched.kind(name) == "flop"}
    new_flops = sorted(patched_flops - routed_flops)
    lost_flops = sorted(routed_flops - patched_flops)
    if lost_flops:
        sys.exit(f"eco_patch: {len(lost_flops)} registers of the routed netlist are gone from the patch, such as "
                 f"{lost_flops[:5]}; removing registers is not supported")

    # A cone stops at a net whose simulated values equal those of a net in the release's netlists,
    # unless a new register reaches it. Such a match is only a cut; the equivalence checks prove
    # the result.
    functions = cell_functions(library)
    held = {"scan_en": 0}
    least = args.bits // 64
    patched_values = signatures(patched, functions, args.bits, args.seed, held)
    routed_index = match_index(routed, signatures(routed, functions, args.bits, args.seed, held), args.bits, least)
    base_index = match_index(base, signatures(base, functions, args.bits, args.seed, held), args.bits, least) \
        if base else None
    tainted = tainted_nets(patched, [patched.instances[name][1]["Q"] for name in new_flops])
    print(f"eco_patch: {len(routed_index)} routed and {len(base_index or {})} base values to match, "
          f"{len(tainted)} nets reached by new registers")

    # The points that differ; a new register's own points differ by construction. A point that the
    # check leaves open is copied with --open copy, and otherwise kept as it is and listed, so that
    # the final netlist's equivalence decides it.
    changed = []
    kept_open = []
    for state, name, kind in read_points(args.points):
        if name in new_flops:
            continue
        if state == "open" and args.open == "keep":
            kept_open.append(f"{name}:{kind}")
            continue
        if name not in patched.instances:
            sys.exit(f"eco_patch: the differing point {name}:{kind} is no register or cell of the patched synthesis")
        if kind not in POINT_PINS or patched.kind(name) != "flop":
            sys.exit(f"eco_patch: the differing point {name}:{kind} is not supported, only register data and clears")
        changed.append((name, POINT_PINS[kind]))
    print(f"eco_patch: {len(changed)} points differ, {len(kept_open)} open points kept; {len(new_flops)} new registers")
    for item in kept_open:
        print(f"eco_patch: open and kept {item}")
    for name, pin in changed:
        print(f"eco_patch: differs {name}/{pin}")

    # places of the routed cells, in database units
    places, units = read_def_places(args.def_file)
    sizes = read_lef_sizes(args.lef)

    def centre(name):
        master, x, y = places[name]
        width, height = sizes[master]
        return (x + width * units / 2, y + height * units / 2)

    # the patch, as edits of the routed netlist
    added_cells = {}
    added_nets = []
    connects = []
    new_net_of = {}
    copied = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        name = f"eco_net_{counter['net']}"
        counter["net"] += 1
        added_nets.append(name)
        return name

    def new_cell(master, source):
        name = f"eco_cell_{counter['cell']}"
        counter["cell"] += 1
        added_cells[name] = {"master": master, "source": source, "pins": {}}
        return name

    def port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] and re.match(r"sg13g2_buf_", routed.instances[loads[0][0]][0]):
            buffer = loads[0][0]
            return routed.instances[buffer][1]["X"]
        return port

    external = {}
    cuts = []

    def outside(routed_net, base_net):
        token = f"@{len(external)}"
        external[token] = (routed_net, base_net)
        return token

    def layout_net(net):
        """The net that carries a net of the patched synthesis, its cone copied as needed; nets of the
        release stand as tokens, resolved for the routed and the base netlist."""
        if net in new_net_of:
            return new_net_of[net]
        if net.startswith("constant_"):
            raise ValueError("constant nets are made per load")
        driver, pin = patched.driver[net]
        value = patched_values.get(net)
        if driver == "":
            result = outside(port_net(pin), pin)
        else:
            kind = patched.kind(driver)
            if kind in ("flop", "macro") and driver in routed.instances:
                result = routed.instances[driver][1].get(pin)
                if result is None:
                    raise ValueError(f"{driver}/{pin} is unconnected in the routed netlist")
                result = outside(result, base.instances[driver][1].get(pin) if base else None)
            elif kind == "logic" and net not in tainted and value in routed_index and \
                    (base is None or value in base_index):
                result = outside(routed_index[value], base_index[value] if base else None)
                cuts.append((net, routed_index[value]))
            elif kind == "flop":
                result = new_flop_output(driver, pin)
            elif kind == "logic":
                result = copy_gate(driver)
            else:
                raise ValueError(f"the cone reaches {kind} {driver}, which is not copied")
        new_net_of[net] = result
        return result

    def constant_level(net):
        if net.startswith("constant_"):
            return net[-1]
        driver = patched.driver.get(net)
        if driver and driver[0] and patched.kind(driver[0]) == "tie":
            return library[patched.instances[driver[0]][0]]["pins"][driver[1]]["function"]
        return None

    # a constant input gets a tie cell of its own beside the gate
    def connect_input(cell, pin, net):
        level = constant_level(net)
        if level is not None:
            tie = new_cell("sg13g2_tiehi" if level == "1" else "sg13g2_tielo", "tie")
            tie_net = new_net()
            added_cells[tie]["pins"]["L_HI" if level == "1" else "L_LO"] = tie_net
            return tie_net
        return layout_net(net)

    def copy_gate(driver):
        master, connections = patched.instances[driver]
        cell = new_cell(master, driver)
        copied[driver] = cell
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] == "output":
                output = new_net()
                added_cells[cell]["pins"][pin] = output
                new_net_of[net] = output
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] != "output":
                added_cells[cell]["pins"][pin] = connect_input(cell, pin, net)
        return new_net_of[connections[next(pin for pin in connections
                                          if library[master]["pins"][pin]["direction"] == "output")]]

    flop_cells = {}

    def new_flop_output(driver, pin):
        if driver not in flop_cells:
            master = patched.instances[driver][0]
            if master not in twins:
                raise ValueError(f"{driver} is a {master}, which has no scan twin")
            added_cells[driver] = {"master": twins[master], "source": driver, "pins": {}}
            flop_cells[driver] = driver
        pins = added_cells[driver]["pins"]
        if pin not in pins:
            pins[pin] = new_net()
        return pins[pin]

    # changed points take the patched cone; the old net loses that load
    old_nets = []
    for name, pin in changed:
        net = patched.instances[name][1][pin]
        target = connect_input(name, pin, net)
        old_nets.append(routed.instances[name][1].get(pin))
        connects.append((name, pin, target))

    # new registers: data cone copied; clock, reset and scan enable from the nearest register on the same
    # net of the patched synthesis
    for name in new_flops:
        new_flop_output(name, "Q")
        master, connections = patched.instances[name]
        net = connections["D"]
        added_cells[name]["pins"]["D"] = connect_input(name, "D", net)

    print(f"eco_patch: cones cut at {len(cuts)} nets of the release")

    # the same patch on the release's synthesis: plain new registers on their siblings' clock and reset
    base_removed = []
    if base:
        base_cells = copy.deepcopy(added_cells)
        base_nets = list(added_nets)
        base_connects = [(name, pin, external.get(net, (None, net))[1]) for name, pin, net in connects]
        for cell, item in base_cells.items():
            for pin, net in item["pins"].items():
                item["pins"][pin] = external.get(net, (None, net))[1]
        for name in new_flops:
            master, connections = patched.instances[name]
            base_cells[name]["master"] = master
            for pin in ("CLK", "RESET_B"):
                net = connections.get(pin)
                if net is None:
                    continue
                level = constant_level(net)
                if level is not None:
                    tie_net = f"eco_base_net_{len(base_nets)}"
                    base_nets.append(tie_net)
                    base_cells[f"eco_base_tie_{len(base_nets)}"] = {
                        "master": "sg13g2_tiehi" if level == "1" else "sg13g2_tielo", "source": "tie",
                        "pins": {"L_HI" if level == "1" else "L_LO": tie_net}}
                    base_cells[name]["pins"][pin] = tie_net
                    continue
                sibling = next((other for other, (_, others) in patched.instances.items()
                                if others.get(pin) == net and other in base.instances and other != name), None)
                if sibling is None:
                    sys.exit(f"eco_patch: no register of the release shares {pin} of {name}")
                base_cells[name]["pins"][pin] = base.instances[sibling][1][pin]
        used = defaultdict(int)
        for item in base_cells.values():
            for net in item["pins"].values():
                used[net] += 1
        base_old = [base.instances[name][1].get(pin) for name, pin in changed]
        base_removed, _ = sweep(base, base_connects, base_old, used)
        write_incremental(args.base, args.base_out, base_cells, base_connects, base_removed, base_nets)
        print(f"eco_patch: {args.base_out}: {len(base_cells)} cells added, {len(base_removed)} removed")

    for cell, item in added_cells.items():
        for pin, net in item["pins"].items():
            item["pins"][pin] = external.get(net, (net,))[0]
    connects[:] = [(name, pin, external.get(net, (net,))[0]) for name, pin, net in connects]

    # places: each new cell at the weighted centre of the cells that drive its inputs and read its
    # outputs. Drivers weigh far more, so that a copied cone gathers beside its start registers and
    # only its last nets run to distant loads, where repair buffers them; equal weights spread a
    # ripple chain along the whole distance, with a long wire at every stage
    DRIVER_WEIGHT = 1.0
    LOAD_WEIGHT = 0.05
    driven_by = {}
    for cell, item in added_cells.items():
        for pin, net in item["pins"].items():
            if library[item["master"]]["pins"][pin]["direction"] == "output":
                driven_by[net] = cell
    for name, pin, net in connects:
        driven_by.setdefault(net, None)
    neighbours = defaultdict(list)
    routed_driver = routed.driver
    for cell, item in added_cells.items():
        for pin, net in item["pins"].items():
            direction = library[item["master"]]["pins"][pin]["direction"]
            if direction == "output":
                continue
            if net in driven_by and driven_by[net] in added_cells:
                neighbours[cell].append(("new", driven_by[net], DRIVER_WEIGHT))
                neighbours[driven_by[net]].append(("new", cell, LOAD_WEIGHT))
            elif net in routed_driver and routed_driver[net][0]:
                neighbours[cell].append(("old", routed_driver[net][0], DRIVER_WEIGHT))
    for name, pin, net in connects:
        if net in driven_by and driven_by[net] in added_cells:
            neighbours[driven_by[net]].append(("old", name, LOAD_WEIGHT))
    for name in new_flops:
        q_net = patched.instances[name][1].get("Q")
        for load, pin in patched.loads.get(q_net, []):
            if load in copied:
                neighbours[name].append(("new", copied[load], LOAD_WEIGHT))
            elif load in routed.instances:
                neighbours[name].append(("old", load, LOAD_WEIGHT))
    fixed = {}
    for cell in added_cells:
        fixed[cell] = [(centre(other), weight) for kind, other, weight in neighbours[cell] if kind == "old" and other in places]
    lonely = [cell for cell in added_cells if not fixed[cell] and not any(kind == "new" for kind, _, _ in neighbours[cell])]
    if lonely:
        sys.exit(f"eco_patch: no place for {lonely[:5]}, which connect to nothing placed")

    def weighted_centre(points_here):
        total = sum(weight for _, weight in points_here)
        return (sum(point[0] * weight for point, weight in points_here) / total,
                sum(point[1] * weight for point, weight in points_here) / total)

    def relax(pinned):
        position = dict(pinned)
        for cell in added_cells:
            if cell not in position:
                position[cell] = weighted_centre(fixed[cell]) if fixed[cell] else (0.0, 0.0)
        for _ in range(200):
            moved = dict(pinned)
            for cell in added_cells:
                if cell in pinned:
                    continue
                here = list(fixed[cell]) + [(position[other], weight) for kind, other, weight in neighbours[cell]
                                            if kind == "new"]
                moved[cell] = weighted_centre(here) if here else position[cell]
            position = moved
        return position

    position = relax({})

    # Every net keeps to the library's fanout limit. A new load on a routed net goes to the nearest
    # net of its buffer tree that has room, and a clock, reset or scan enable pin to the nearest
    # register's net that has room, so that no tree gains a buffer.
    extra = defaultdict(int)
    over = []

    def fanout(net):
        loads = [item for item in routed.loads.get(net, []) if item[0] == "" or routed.kind(item[0]) != "passive"]
        return len(loads) + extra[net]

    def net_place(net):
        cells = [load for load, pin in routed.loads.get(net, []) if load in places]
        if not cells:
            driver = routed.driver.get(net, ("", ""))[0]
            cells = [driver] if driver in places else []
        if not cells:
            return None
        points_here = [centre(cell) for cell in cells]
        return (sum(p[0] for p in points_here) / len(points_here), sum(p[1] for p in points_here) / len(points_here))

    def buffer_tree(net):
        nets = [net]
        for current in nets:
            for load, pin in routed.loads.get(current, []):
                if load and pin == "A" and re.match(r"sg13g2_buf_", routed.instances[load][0]):
                    output = routed.instances[load][1].get("X")
                    if output and output not in nets:
                        nets.append(output)
        return nets

    def attach(net, point, what):
        best = None
        for candidate in buffer_tree(net):
            if fanout(candidate) >= args.max_fanout:
                continue
            here = net_place(candidate) or point
            distance = math.hypot(here[0] - point[0], here[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, candidate)
        if best is None:
            over.append(f"{what} on {net} ({fanout(net)} loads)")
            chosen = net
        else:
            chosen = best[1]
        extra[chosen] += 1
        return chosen

    def nearest_with_room(candidates, point, pin, most_new=None):
        ranked = []
        for other in candidates:
            if other in places:
                x, y = centre(other)
                ranked.append((math.hypot(x - point[0], y - point[1]), other))
        for distance, other in sorted(ranked):
            net = routed.instances[other][1][pin]
            if fanout(net) < args.max_fanout and (most_new is None or extra[net] < most_new):
                return distance, other
        return None

    def nearest(candidates, point):
        best = None
        for other in candidates:
            if other not in places:
                continue
            x, y = centre(other)
            distance = math.hypot(x - point[0], y - point[1])
            if best is None or distance < best[0]:
                best = (distance, other)
        return best

    # Each new register takes the clock leaf of the nearest register on the same clock net of the
    # patched synthesis that has room, and stands beside that register, since a long leaf wire
    # breaks the clock slew limit; its cone is then placed again round it.
    by_pin_net = defaultdict(list)
    for other in sorted(routed_flops):
        for pin in ("CLK", "RESET_B"):
            net = patched.instances[other][1].get(pin)
            if net:
                by_pin_net[(pin, net)].append(other)
    siblings = {}
    pinned = {}
    for name in new_flops:
        net = patched.instances[name][1]["CLK"]
        # one new register a leaf: six of FIRST's bits on one leaf made it the latest of the tree
        # and took the skew at the slow corner from 142 to 155 ps
        found = nearest_with_room(by_pin_net.get(("CLK", net), []), position[name], "CLK", most_new=1)
        if found is None:
            sys.exit(f"eco_patch: no clock leaf with room for {name} on its clock net {net}")
        distance, sibling = found
        added_cells[name]["pins"]["CLK"] = routed.instances[sibling][1]["CLK"]
        extra[routed.instances[sibling][1]["CLK"]] += 1
        siblings.setdefault(name, {})["CLK"] = [sibling, round(distance / units, 1)]
        pinned[name] = centre(sibling)
    position = relax(pinned)

    for cell, item in added_cells.items():
        for pin, net in list(item["pins"].items()):
            if pin == "CLK" or library[item["master"]]["pins"][pin]["direction"] == "output" or net.startswith("eco_net_"):
                continue
            item["pins"][pin] = attach(net, position[cell], f"{cell}/{pin}")
    for index, (name, pin, net) in enumerate(connects):
        if not net.startswith("eco_net_"):
            connects[index] = (name, pin, attach(net, centre(name), f"{name}/{pin}"))

    # reset from the nearest register on the same reset net
    for name in new_flops:
        net = patched.instances[name][1].get("RESET_B")
        if net is None:
            continue
        if constant_level(net) is not None:
            added_cells[name]["pins"]["RESET_B"] = connect_input(name, "RESET_B", net)
            tie = [cell for cell in added_cells if added_cells[cell]["pins"].get("L_HI") ==
                   added_cells[name]["pins"]["RESET_B"] or added_cells[cell]["pins"].get("L_LO") ==
                   added_cells[name]["pins"]["RESET_B"]]
            for cell in tie:
                position[cell] = position[name]
            continue
        found = nearest_with_room(by_pin_net.get(("RESET_B", net), []), position[name], "RESET_B")
        if found is None:
            sys.exit(f"eco_patch: no reset net with room for {name}")
        distance, sibling = found
        added_cells[name]["pins"]["RESET_B"] = routed.instances[sibling][1]["RESET_B"]
        extra[routed.instances[sibling][1]["RESET_B"]] += 1
        siblings[name]["RESET_B"] = [sibling, round(distance / units, 1)]

    # scan: each new register goes into the chain just ahead of the nearest register of its clock domain
    roots = {}

    def clock_root(flop):
        if flop in roots:
            return roots[flop]
        net = patched.instances[flop][1]["CLK"]
        for _ in range(64):
            driver, pin = patched.driver[net]
            if driver == "":
                roots[flop] = pin
                return pin
            master, connections = patched.instances[driver]
            input_pin = "CLK" if "CLK" in connections else "A"
            net = connections[input_pin]
        raise ValueError(f"no clock port above {flop}")

    chain_of = {}
    lengths = []
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        count = 0
        seen = set()
        while True:
            following = next_in_chain(routed, net)
            if not following:
                break
            if len(following) > 1:
                sys.exit(f"eco_patch: chain {index} forks into {following[:3]}")
            cell = following[0]
            if cell in seen:
                sys.exit(f"eco_patch: chain {index} loops at {cell}")
            seen.add(cell)
            chain_of[cell] = index
            count += 1
            net = routed.instances[cell][1]["Q"]
        lengths.append(count)
    stitched = {}
    for name in new_flops:
        root = clock_root(name)
        candidates = [other for other in routed_flops if other in chain_of and clock_root(other) == root]
        found = nearest(candidates, position[name])
        if found is None:
            sys.exit(f"eco_patch: no chain register on {root} near {name}")
        after = found[1]
        scan_in = routed.instances[after][1]["SCD"]
        added_cells[name]["pins"]["SCD"] = scan_in
        extra[scan_in] += 1
        enable = nearest_with_room([other for other in candidates if "SCE" in routed.instances[other][1]],
                                   position[name], "SCE")
        if enable is None:
            sys.exit(f"eco_patch: no scan enable net with room near {name}")
        added_cells[name]["pins"]["SCE"] = routed.instances[enable[1]][1]["SCE"]
        extra[routed.instances[enable[1]][1]["SCE"]] += 1
        siblings.setdefault(name, {})["SCE"] = [enable[1], round(enable[0] / units, 1)]
        connects.append((after, "SCD", added_cells[name]["pins"]["Q"]))
        routed.instances[after][1]["SCD"] = added_cells[name]["pins"]["Q"]
        lengths[chain_of[after]] += 1
        stitched[name] = {"chain": chain_of[after], "ahead_of": after, "clock": root}
    core = lengths[:-1]
    spread = (max(core) - min(core)) / max(core)
    print(f"eco_patch: chain lengths {lengths}, clk_core spread {100 * spread:.1f}%")
    if spread > args.chain_balance:
        sys.exit(f"eco_patch: clk_core chains spread {100 * spread:.1f}%, over {100 * args.chain_balance:.0f}%")

    removed, removed_nets = sweep(routed, connects, old_nets, extra)

    # the edit list
    with open(args.edits, "w") as out:
        out.write("# edit list written by flow/eco_patch.py\n")
        out.write(f"# {len(changed)} points changed, {len(new_flops)} new registers, {len(added_cells)} cells added, "
                  f"{len(removed)} removed\n")
        for cell, item in added_cells.items():
            x, y = position[cell]
            out.write(f"eco_cell {{{cell}}} {item['master']} {round(x)} {round(y)}\n")
        for net in added_nets:
            out.write(f"eco_net {net}\n")
        for cell, item in added_cells.items():
            for pin, net in sorted(item["pins"].items()):
                out.write(f"eco_connect {{{cell}}} {pin} {{{net}}}\n")
        for name, pin, net in connects:
            out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for cell in removed:
            out.write(f"eco_remove {{{cell}}}\n")
        for net in removed_nets:
            out.write(f"eco_remove_net {{{net}}}\n")

    masters = defaultdict(int)
    for item in added_cells.values():
        masters[item["master"]] += 1
    removed_masters = defaultdict(int)
    for cell in removed:
        removed_masters[routed.instances[cell][0]] += 1
    summary = {
        "changed_points": [f"{name}/{pin}" for name, pin in changed],
        "open_points_kept": kept_open,
        "new_registers": new_flops,
        "cells_added": len(added_cells),
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_added_from": {cell: item["source"] for cell, item in added_cells.items()},
        "cells_removed": removed,
        "cells_removed_by_master": dict(sorted(removed_masters.items())),
        "nets_added": len(added_nets),
        "nets_removed": removed_nets,
        "siblings": siblings,
        "stitched": stitched,
        "chain_lengths": lengths,
        "chain_spread_pct": round(100 * spread, 2),
        "over_fanout": over,
        "cuts": len(cuts),
        "base_cells_removed": base_removed,
    }
    json.dump(summary, open(args.report, "w"), indent=1)
    for item in over:
        print(f"eco_patch: no net of the tree has room for {item}")
    print(f"eco_patch: {len(added_cells)} cells added ({dict(masters)}), {len(removed)} removed "
          f"({dict(removed_masters)}), {len(added_nets)} nets added")


if __name__ == "__main__":
    main()
