import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

parser = argparse.ArgumentParser(
    description="Breakdown of a sign-off power run by unit and group, clock gate enables, gating candidates, "
    "idle logic and clock tree, as reStructuredText tables.")
parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its power check")
parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run measured")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
    help="standard cell Liberty of the power corner")
parser.add_argument("--timing", help="report.json that gives clock_latency_ns, where the run's own has no timing "
    "(a run of the power check alone)")
parser.add_argument("--out", help="file that gets the tables, else stdout")
parser.add_argument("--candidates", type=int, default=25, help="rows of the gating candidate tables")
arguments = parser.parse_args()

CLOCK_ENABLED = 0.9
QUIET_DATA = 0.05
HIGH_ENABLE = 0.7
WIDE = 8
TRUNK = re.compile(r"^clk_core_(root|gap\d+|tap_\w+|west)$")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUSY = re.compile(r"(busy|running|active|valid|_q)$")


def fail(text):
    print(f"FAIL power breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


signoff = arguments.signoff.rstrip("/")
run = os.path.basename(signoff)
paths = {
    "report": need(f"{signoff}/report.json"),
    "instances": need(f"{signoff}/power/instances.tsv"),
    "activity": need(f"{signoff}/activity/activity.tcl"),
    "spef": need(f"{signoff}/parasitics/fast_1p32V_m40C.spef"),
    "def": need(f"{signoff}/layout/final.def"),
    "netlist": need(arguments.netlist),
    "liberty": need(arguments.liberty),
}
macro_libraries = sorted(f"{signoff}/power/{name}" for name in os.listdir(f"{signoff}/power")
    if re.fullmatch(r"macro\d+\.lib", name))
if not macro_libraries:
    fail(f"{signoff}/power holds no macro Liberty")

# sign-off figures
try:
    report = json.load(open(paths["report"]))
    figures = report["figures"]
    reported = {name: float(figures[name]) for name in ("power_mw", "clock_power_mw", "sequential_power_mw",
        "combinational_power_mw", "macro_power_mw", "leakage_power_mw")}
    timing = paths["report"] if arguments.timing is None else need(arguments.timing)
    reported["clock_latency_ns"] = float(json.load(open(timing))["figures"]["clock_latency_ns"])
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{paths['report']} or the timing report lacks a figure: {error}")

# liberty: pin directions, registers, clock gates
cells = {}


def read_liberty(path):
    stack = []
    comment = False
    for number, line in enumerate(lines(path), 1):
        if comment:
            if "*/" not in line:
                continue
            line = line.split("*/", 1)[1]
            comment = False
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line = line.split("/*", 1)[0]
            comment = True
        bare = re.sub(r'"[^"]*"', '""', line)
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header:
            kind, name = header.groups()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "register": False, "gate": False, "clock": set()}
            bare = bare[bare.index("{") + 1:]
        if len(stack) >= 2 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            if len(stack) == 2 and re.search(r"^\s*clock_gating_integrated_cell\s*:", line):
                cell["gate"] = True
            if len(stack) == 3 and stack[2][0] in ("ff", "latch") and header:
                cell["register"] = True
            if len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                found = re.search(r"^\s*direction\s*:\s*\"?(\w+)", line)
                if found:
                    cell["pins"][stack[2][1]] = found.group(1)
                if re.search(r"^\s*clock\s*:\s*true", line):
                    cell["clock"].add(stack[2][1])
        for character in bare:
            if character == "{":
                stack.append(("", ""))
            elif character == "}":
                if not stack:
                    fail(f"{path}:{number}: unbalanced brace")
                stack.pop()
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


for library in [paths["liberty"]] + macro_libraries:
    read_liberty(library)
for name, cell in cells.items():
    if cell["register"] and cell["gate"]:
        cell["register"] = False


def direction(cell, pin):
    pins = cells[cell]["pins"]
    base = pin.split("[")[0]
    if pin in pins:
        return pins[pin]
    if base in pins:
        return pins[base]
    fail(f"pin {pin} of {cell} is not in the Liberty")


# instance power
power = {}
header = None
for number, line in enumerate(lines(paths["instances"]), 1):
    fields = line.rstrip("\n").split("\t")
    if header is None:
        header = fields
        if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{paths['instances']}: unexpected header {fields}")
        continue
    if len(fields) != 6:
        fail(f"{paths['instances']}:{number}: unparsed line")
    try:
        power[fields[0]] = (fields[1], *map(float, fields[2:]))
    except ValueError:
        fail(f"{paths['instances']}:{number}: unparsed line")

# activity: toggles a second and high fraction of each pin, port and net
activity = {}
trailer = False
entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(lines(paths["activity"]), 1):
    line = line.rstrip("\n")
    if trailer:
        continue
    found = entry.match(line)
    if found:
        try:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{paths['activity']}:{number}: unparsed line")
    elif line.startswith("foreach {objects setter}"):
        trailer = True
    else:
        fail(f"{paths['activity']}:{number}: unparsed line")
if not trailer:
    fail(f"{paths['activity']} ends before the loop that applies it (truncated)")
if "clk_core" not in activity:
    fail(f"{paths['activity']} has no clk_core")
clock_rate = activity["clk_core"][0]
cycle_rate = clock_rate / 2

# netlist: instances and their nets
text = "".join(lines(paths["netlist"]))
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
instances = {}
ports = set()
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
statement_pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + identifier + r")?\s*\)")
module_seen = False
for statement in text.split(";"):
    body = statement.strip()
    if not body:
        continue
    keyword = body.split(None, 1)[0]
    if keyword == "module":
        module_seen = True
        continue
    if keyword in ("input", "output", "inout"):
        ports.update(re.sub(r"\[\d+:\d+\]", "", body).split()[1:])
        continue
    if keyword == "wire" or body == "endmodule":
        continue
    found = statement_pattern.match(body)
    if not found or not module_seen:
        fail(f"{paths['netlist']}: unparsed statement {body[:120]!r}")
    cell, name, pins = found.groups()
    name = name.strip().lstrip("\\")
    if cell not in cells:
        fail(f"{paths['netlist']}: cell {cell} of {name} is not in the Liberty")
    connections = {}
    for pin, net in connection.findall(pins):
        if not net:
            continue
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                if not re.match(r"\d+'b", bit):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            connections[pin] = net.strip().lstrip("\\")
    if len(connection.findall(pins)) != len(re.findall(r"\.\w+\s*\(", pins)):
        fail(f"{paths['netlist']}: unparsed connection of {name}")
    instances[name] = (cell, connections)
if set(instances) != set(power):
    missing = sorted(set(instances) ^ set(power))
    fail(f"netlist and {paths['instances']} differ in {len(missing)} instances, e.g. {missing[:3]}")

driver = {}
loads = defaultdict(list)
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        if direction(cell, pin) == "output":
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def rate(name, pin):
    value = activity.get(f"{name}.{pin}")
    if value is None:
        fail(f"{paths['activity']} has no activity for {name}.{pin}")
    return value


def unit_of_name(name):
    if "." not in name:
        return None
    return name.split(".", 1)[0]


def register_name(name):
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    head, _, rest = base.partition(".")
    return head + "." + re.sub(r"\[\d+\]", "[*]", rest) if rest else head


def kind(name):
    cell = instances[name][0]
    if cells[cell]["register"]:
        return "flop"
    if cells[cell]["gate"]:
        return "gate"
    if cell.startswith("RM_"):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


kinds = {name: kind(name) for name in instances}

# clock tree from the clock ports: buffers, gates, sinks
clock_cells = {}
sinks_below = defaultdict(list)
free_sinks = Counter()
free_sink_names = defaultdict(list)
clock_nets = {}
other_clock_loads = []
for port in ("clk_core", "clk_cfg"):
    if port not in ports:
        fail(f"{paths['netlist']} has no port {port}")
    queue = deque([(port, 0, None)])
    while queue:
        net, level, gate = queue.popleft()
        clock_nets[net] = gate
        for name, pin in loads[net]:
            cell = instances[name][0]
            sort = kinds[name]
            if sort == "logic" and BUFFER.match(cell):
                output = [net for pin, net in instances[name][1].items() if direction(cell, pin) == "output"]
                clock_cells[name] = {"level": level + 1, "gate": gate, "root": port, "kind": "buffer"}
                queue.extend((item, level + 1, gate) for item in output)
            elif sort == "gate" and pin == "CLK":
                clock_cells[name] = {"level": level + 1, "gate": gate, "root": port, "kind": "gate"}
                sinks_below[driver[net][0] if net in driver else port].append((name, "gate", "CLK"))
                if gate is None:
                    free_sinks[(port, "clock gate CLK pins")] += 1
                    free_sink_names[(port, "clock gate CLK pins")].append((name, pin))
                queue.append((instances[name][1]["GCLK"], level + 1, name))
            elif sort == "flop" and pin in cells[cell]["clock"]:
                sinks_below[driver[net][0] if net in driver else port].append((name, "flop", pin))
                if gate is None:
                    free_sinks[(port, "flip-flop CLK pins")] += 1
                    free_sink_names[(port, "flip-flop CLK pins")].append((name, pin))
            elif sort == "macro" and pin.endswith("_CLK"):
                sinks_below[driver[net][0] if net in driver else port].append((name, "macro", pin))
                if gate is None:
                    free_sinks[(port, f"macro {pin} pins")] += 1
                    free_sink_names[(port, f"macro {pin} pins")].append((name, pin))
            else:
                other_clock_loads.append(f"{name}.{pin}")

for name, record in clock_cells.items():
    if record["kind"] != "buffer":
        continue
    below = sinks_below.get(name, [])
    if TRUNK.match(name):
        record["role"] = "trunk"
    elif below:
        record["role"] = "leaf"
    else:
        record["role"] = "branch"

# clock gate copies join the gate whose enable they share
gates = [name for name in instances if kinds[name] == "gate"]


def enable_root(net):
    seen = 0
    while net in driver and BUFFER.match(instances[driver[net][0]][0]) and seen < 20:
        net = instances[driver[net][0]][1]["A"]
        seen += 1
    return net


def gated_flops(gate):
    found = []
    queue = deque([instances[gate][1]["GCLK"]])
    while queue:
        net = queue.popleft()
        for name, pin in loads[net]:
            if kinds[name] == "flop":
                found.append(name)
            elif name in clock_cells and clock_cells[name]["kind"] == "buffer":
                queue.extend(net for pin, net in instances[name][1].items()
                    if direction(instances[name][0], pin) == "output")
    return found


flops_of_gate = {gate: gated_flops(gate) for gate in gates}
roots = defaultdict(list)
for gate in gates:
    if not gate.startswith("clock_gate_copy_"):
        roots[enable_root(instances[gate][1]["GATE"])].append(gate)
original = {}
for gate in gates:
    if not gate.startswith("clock_gate_copy_"):
        original[gate] = gate
        continue
    choices = roots.get(enable_root(instances[gate][1]["GATE"]), [])
    if choices:
        original[gate] = max(choices, key=lambda choice: (sum(1 for flop in flops_of_gate[gate]
            if flop.startswith(choice.rsplit(".", 2)[0] + ".")), len(choice), choice))
    else:
        original[gate] = gate
for record in clock_cells.values():
    if record["gate"] is not None:
        record["gate"] = original[record["gate"]]

# unit of every instance: by name, through its gate, or by the nearest registers that its logic feeds
unit = {}
for name in instances:
    sort = kinds[name]
    if sort == "physical":
        unit[name] = "decap and fill"
    elif name in clock_cells and clock_cells[name]["kind"] == "buffer":
        gate = clock_cells[name]["gate"]
        unit[name] = unit_of_name(gate) if gate else "clock tree (top level)"
    elif sort == "gate":
        unit[name] = unit_of_name(original[name]) or "top level"
    else:
        unit[name] = unit_of_name(name)
frontier = [name for name in instances if unit[name] and kinds[name] in ("flop", "macro", "logic")]
while frontier:
    following = []
    for name in frontier:
        cell, connections = instances[name]
        for pin, net in connections.items():
            if direction(cell, pin) == "output" or net not in driver:
                continue
            source = driver[net][0]
            if unit[source] is None:
                unit[source] = unit[name]
                following.append(source)
    frontier = following
frontier = [name for name in instances if unit[name] and kinds[name] in ("flop", "macro", "logic")]
while frontier:
    following = []
    for name in frontier:
        cell, connections = instances[name]
        for pin, net in connections.items():
            if direction(cell, pin) != "output":
                continue
            for target, _ in loads[net]:
                if unit[target] is None:
                    unit[target] = unit[name]
                    following.append(target)
    frontier = following
for name in instances:
    if unit[name] is None:
        unit[name] = "top level"

# flip-flop power: clock pin share from a fit of internal power against pin toggle rates
fits = {}
flop_rates = {}
for name in instances:
    if kinds[name] != "flop":
        continue
    cell, connections = instances[name]
    clock_pin = next(iter(cells[cell]["clock"]))
    flop_rates[name] = (rate(name, clock_pin)[0], rate(name, "Q")[0], rate(name, "D")[0],
        rate(name, "Q")[1], clock_pin)


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            fail("singular fit of flip-flop power")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


by_cell = defaultdict(list)
for name in flop_rates:
    by_cell[instances[name][0]].append(name)
for cell, names in by_cell.items():
    samples = [(flop_rates[name][:3], power[name][1]) for name in names]
    matrix = [[sum(x[i] * x[j] for x, _ in samples) for j in range(3)] for i in range(3)]
    vector = [sum(x[i] * y for x, y in samples) for i in range(3)]
    coefficients = solve(matrix, vector)
    mean = sum(y for _, y in samples) / len(samples)
    residual = sum((y - sum(c * v for c, v in zip(coefficients, x))) ** 2 for x, y in samples)
    spread = sum((y - mean) ** 2 for _, y in samples) or 1e-300
    fits[cell] = (coefficients, 1 - residual / spread, len(names))
clock_part = {name: fits[instances[name][0]][0][0] * flop_rates[name][0] for name in flop_rates}

# leaf buffer power shared equally by its sinks
leaf_share = defaultdict(float)
pin_share = defaultdict(float)
for name, record in clock_cells.items():
    if record["kind"] == "buffer" and record["role"] == "leaf":
        below = sinks_below[name]
        for sink, _, pin in below:
            leaf_share[sink] += power[name][4] / len(below)
            pin_share[(sink, pin)] += power[name][4] / len(below)

# groups
groups = ["trunk", "branch free", "leaf free", "branch gated", "leaf gated", "clock gates", "flop clock pin",
    "flop data", "logic", "macros", "decap and fill"]
table = defaultdict(lambda: defaultdict(float))
for name in instances:
    total = power[name][4]
    sort = kinds[name]
    if name in clock_cells and clock_cells[name]["kind"] == "buffer":
        record = clock_cells[name]
        group = "trunk" if record["role"] == "trunk" else f"{record['role']} {'gated' if record['gate'] else 'free'}"
    elif sort == "gate":
        group = "clock gates"
    elif sort == "flop":
        table[unit[name]]["flop clock pin"] += clock_part[name]
        table[unit[name]]["flop data"] += total - clock_part[name]
        continue
    elif sort == "macro":
        group = "macros"
    elif sort == "physical":
        group = "decap and fill"
    else:
        group = "logic"
    table[unit[name]][group] += total

output = []


def emit(line=""):
    output.append(line)


def title(text, mark="="):
    emit(text)
    emit(mark * len(text))
    emit()


def rst_table(header, rows, caption=None):
    cells_text = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells_text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    if caption:
        emit(caption)
        emit()
    emit(rule)
    emit("  ".join(text.ljust(width) for text, width in zip(cells_text[0], widths)).rstrip())
    emit(rule)
    for row in cells_text[1:]:
        emit("  ".join(text.ljust(width) if text else "..".ljust(width) for text, width in zip(row, widths)).rstrip())
    emit(rule)
    emit()


def mw(value):
    return f"{value * 1e3:.3f}"


title(f"Power breakdown of {run}")
emit(f"Made by flow/power_breakdown.py from the sign-off folder {signoff} (power/instances.tsv, "
    f"activity/activity.tcl, parasitics/fast_1p32V_m40C.spef, layout/final.def, report.json) and the netlist "
    f"{paths['netlist']}. The power is the sign-off timer's at the fast corner with the workload's activity. "
    f"clk_core toggles {clock_rate:.4g} times a second, {cycle_rate:.4g} cycles a second. The activity counts "
    f"the settled value of each net in a zero-delay simulation, so glitch power is not in these figures.")
emit()

# power by group and unit
title("Power by unit and group", "-")
emit("From power/instances.tsv. Clock buffers below a clock gate count with the gate's unit, free-running ones "
    "with the clock tree. Numbered logic cells take the unit of the nearest registers or macros that they feed, "
    "or else of the logic that feeds them. The flip-flops' clock pin share is the fitted CLK term of their "
    "internal power (next table); the rest of a flip-flop's power is its data share. Figures in mW.")
emit()
units = sorted(table, key=lambda item: -sum(table[item].values()))
rows = []
column_sum = defaultdict(float)
for item in units:
    row = [item]
    for group in groups:
        row.append(mw(table[item][group]))
        column_sum[group] += table[item][group]
    row.append(mw(sum(table[item].values())))
    rows.append(row)
rows.append(["total"] + [mw(column_sum[group]) for group in groups] + [mw(sum(column_sum.values()))])
rst_table(["unit"] + groups + ["total"], rows)

total_power = sum(item[4] for item in power.values())
clock_group = sum(column_sum[group] for group in groups[:6])
emit(f"Total {mw(total_power)} mW against the report's {reported['power_mw']:.3f} mW. Clock buffers and gates "
    f"{mw(clock_group)} mW (report's clock group {reported['clock_power_mw']:.3f} mW), flip-flops "
    f"{mw(column_sum['flop clock pin'] + column_sum['flop data'])} mW (sequential "
    f"{reported['sequential_power_mw']:.3f} mW), macros {mw(column_sum['macros'])} mW (macro "
    f"{reported['macro_power_mw']:.3f} mW). Clock tree with the flip-flops' clock pins "
    f"{mw(clock_group + column_sum['flop clock pin'])} mW.")
emit()

rows = []
for cell, (coefficients, determination, count) in sorted(fits.items()):
    rows.append([cell, count, f"{coefficients[0] * 1e15:.2f}", f"{coefficients[1] * 1e15:.2f}",
        f"{coefficients[2] * 1e15:.2f}", f"{determination:.3f}"])
rst_table(["cell", "flops", "CLK fJ/toggle", "Q fJ/toggle", "D fJ/toggle", "R2"], rows,
    "Fit of each flip-flop's internal power (power/instances.tsv) against its CLK, Q and D toggle rates "
    "(activity/activity.tcl), least squares without constant.")

# clock gates
title("Clock gate enables", "-")
emit("From activity/activity.tcl (GCLK toggle rate over clk_core's), power/instances.tsv and the netlist. Copies "
    "made by the clock tree count with their original (same enable net after buffers, most registers in common). "
    "The enable is the GATE net of the original and the registers found within four levels of logic before it. "
    "The cost of a gate is its cells and the free-running leaf buffer power shared out to their CLK pins. The "
    "gated part is the clock buffers below the gate and the clock pin share of its flip-flops. The saving is the "
    "gated part run in every cycle (flip-flop pins at the clk_core rate, buffers scaled by 1 / enable, or by the "
    "mean buffer power a flip-flop of gates enabled in at least 10% of cycles where the gate is nearly off) less "
    "the gated part as it is. Figures in mW.")
emit()


def enable_sources(net, depth=4):
    found = set()
    frontier = [net]
    seen = set()
    for level in range(depth + 1):
        following = []
        for item in frontier:
            if item in seen:
                continue
            seen.add(item)
            if item in ports:
                found.add(item)
                continue
            if item not in driver:
                continue
            source = driver[item][0]
            if kinds[source] == "flop":
                found.add(register_name(source))
            elif kinds[source] == "logic":
                cell, pins = instances[source]
                following.extend(value for pin, value in pins.items() if direction(cell, pin) != "output")
        frontier = following
    names = sorted(found)
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "") if names else "none"


gate_groups = defaultdict(list)
for gate in gates:
    gate_groups[original[gate]].append(gate)
gated_buffer_power = defaultdict(float)
gated_buffer_leakage = defaultdict(float)
for name, record in clock_cells.items():
    if record["kind"] == "buffer" and record["gate"]:
        gated_buffer_power[record["gate"]] += power[name][4]
        gated_buffer_leakage[record["gate"]] += power[name][3]
gate_rows = []
for gate, members in gate_groups.items():
    enables = [rate(member, "GCLK")[0] / clock_rate for member in members]
    flops = [flop for member in members for flop in flops_of_gate[member]]
    cost = sum(power[member][4] + pin_share[(member, "CLK")] for member in members)
    tree = gated_buffer_power[gate]
    pins = sum(clock_part[flop] for flop in flops)
    full_pins = sum(clock_part[flop] / flop_rates[flop][0] * clock_rate for flop in flops if flop_rates[flop][0] > 0)
    full_pins += sum(fits[instances[flop][0]][0][0] * clock_rate for flop in flops if flop_rates[flop][0] == 0)
    gate_rows.append([gate, len(members), len(flops), max(enables), enable_sources(instances[gate][1]["GATE"]),
        cost, tree, pins, full_pins, gated_buffer_leakage[gate]])
scaled = [(row[6] - row[9]) / row[3] / row[2] for row in gate_rows if row[3] >= 0.1 and row[2]]
buffer_per_flop = sum(scaled) / len(scaled) if scaled else 0.0
for row in gate_rows:
    gate, cells_count, flops, enable, label, cost, tree, pins, full_pins, leakage = row
    full_tree = (tree - leakage) / enable + leakage if enable >= 0.05 else buffer_per_flop * flops + leakage
    row.append(full_tree + full_pins - tree - pins)
gate_rows.sort(key=lambda row: (-row[3], -(row[5] + row[6] + row[7])))


def declaration(gate):
    return register_name(re.sub(r"\.u_cell$", "", gate))


bands = [(0.9, 1.01), (0.7, 0.9), (0.3, 0.7), (0.1, 0.3), (0.01, 0.1), (0.0, 0.01)]
rows = []
for low, high in bands:
    chosen = [row for row in gate_rows if low <= row[3] < high]
    rows.append([f"{low:.2f} to {min(high, 1):.2f}", len(chosen), sum(row[1] for row in chosen),
        sum(row[2] for row in chosen), mw(sum(row[5] for row in chosen)), mw(sum(row[6] for row in chosen)),
        mw(sum(row[7] for row in chosen)), mw(sum(row[10] for row in chosen))])
rows.append(["all", len(gate_rows), sum(row[1] for row in gate_rows), sum(row[2] for row in gate_rows),
    mw(sum(row[5] for row in gate_rows)), mw(sum(row[6] for row in gate_rows)), mw(sum(row[7] for row in gate_rows)),
    mw(sum(row[10] for row in gate_rows))])
rst_table(["enabled fraction", "RTL gates", "gate cells", "flip-flops", "cost", "tree", "pins", "saving"],
    rows, "Clock gates by enabled fraction (the most enabled cell of each RTL gate).")

declarations = defaultdict(list)
for row in gate_rows:
    declarations[declaration(row[0])].append(row)
rows = []
for name, chosen in sorted(declarations.items(), key=lambda item: -sum(row[5] for row in item[1])):
    enables = [row[3] for row in chosen]
    rows.append([name, len(chosen), sum(row[1] for row in chosen), sum(row[2] for row in chosen),
        f"{min(enables):.3f}", f"{max(enables):.3f}", mw(sum(row[5] for row in chosen)),
        mw(sum(row[6] + row[7] for row in chosen)), mw(sum(row[10] for row in chosen))])
rst_table(["gate in the RTL", "instances", "cells", "flip-flops", "least enabled", "most enabled", "cost",
    "tree and pins", "saving"], rows, "Clock gates by RTL declaration (generate indices as [*]), largest cost first.")

rows = []
for row in gate_rows:
    gate, cells_count, flops, enable, label, cost, tree, pins, full_pins, leakage, saving = row
    rows.append([re.sub(r"\.u_cell$", "", gate), cells_count, flops, f"{enable:.3f}", label, mw(cost), mw(tree),
        mw(pins), mw(saving)])
rst_table(["RTL gate", "cells", "flip-flops", "enabled", "enable from", "cost", "tree", "pins", "saving"], rows,
    "Every RTL clock gate, most enabled first.")
high = [row for row in gate_rows if row[3] > HIGH_ENABLE]
emit(f"{len(high)} RTL gates are enabled in more than {HIGH_ENABLE:.0%} of cycles, with "
    f"{sum(row[2] for row in high)} flip-flops. They cost {mw(sum(row[5] for row in high))} mW and save an "
    f"estimated {mw(sum(row[10] for row in high))} mW.")
emit()
worse = [row for row in gate_rows if row[10] < row[5]]
emit(f"{len(worse)} RTL gates cost more than they save, {mw(sum(row[5] - row[10] for row in worse))} mW together"
    f"{': ' + ', '.join(re.sub(r'[.]u_cell$', '', row[0]) for row in worse[:10]) if worse else ''}"
    f"{' and more' if len(worse) > 10 else ''}.")
emit()

# registers clocked in every cycle
title("Registers clocked in every cycle", "-")
emit(f"From activity/activity.tcl and power/instances.tsv. A register is the flip-flops of one RTL name with the "
    f"bit index taken off and generate indices below the unit shown as [*]. A bit counts where its CLK toggles in "
    f"more than {CLOCK_ENABLED:.0%} of clk_core's edges. The leaf share is the leaf clock buffers' power divided "
    f"equally between their sinks. The saving assumes a gate enabled in min(1, 2 x the most active bit's Q "
    f"toggles per cycle) of cycles and removes that share of the clock pin and leaf power.")
emit()


def recirculating(name):
    connections = instances[name][1]
    q_nets = {connections.get("Q")}
    for target, _ in loads.get(connections.get("Q"), []):
        if BUFFER.match(instances[target][0]):
            q_nets.update(net for pin, net in instances[target][1].items()
                if direction(instances[target][0], pin) == "output")
    frontier = [connections.get("D")]
    for depth in range(2):
        following = []
        for net in frontier:
            if net in q_nets:
                return True
            if net not in driver:
                continue
            source = driver[net][0]
            cell, pins = instances[source]
            if kinds[source] != "logic":
                continue
            following.extend(net for pin, net in pins.items() if direction(cell, pin) != "output")
        frontier = following
    return any(net in q_nets for net in frontier)


registers = defaultdict(list)
for name in flop_rates:
    registers[register_name(name)].append(name)
every = [name for name in flop_rates if flop_rates[name][0] / clock_rate > CLOCK_ENABLED]
quiet_every = [name for name in every if flop_rates[name][1] / cycle_rate < QUIET_DATA]
emit(f"{len(every)} of {len(flop_rates)} flip-flops are clocked in every cycle, with {mw(sum(power[name][4] for name in every))}"
    f" mW in the flip-flops ({mw(sum(clock_part[name] for name in every))} mW at the clock pins) and "
    f"{mw(sum(leaf_share[name] for name in every))} mW of leaf buffers. {len(quiet_every)} of them toggle Q in "
    f"fewer than {QUIET_DATA:.0%} of cycles ({mw(sum(clock_part[name] + leaf_share[name] for name in quiet_every))} "
    f"mW at their clock pins and leaf buffers).")
emit()
candidates = []
recirculation = []
for register, names in registers.items():
    busy = [name for name in names if flop_rates[name][0] / clock_rate > CLOCK_ENABLED]
    if not busy:
        continue
    quiet = [name for name in busy if flop_rates[name][1] / cycle_rate < QUIET_DATA]
    pins = sum(clock_part[name] for name in busy)
    leaf = sum(leaf_share[name] for name in busy)
    flop_power = sum(power[name][4] for name in busy)
    top = max(flop_rates[name][1] / cycle_rate for name in busy)
    enable = min(1.0, 2 * top)
    saving = (pins + leaf) * (1 - enable)
    gate = None
    record = clock_cells.get(driver.get(instances[busy[0]][1][flop_rates[busy[0]][4]], ("", ""))[0])
    if record:
        gate = record["gate"]
    row = (register, len(names), len(busy), len(quiet), top, flop_power, pins, leaf, saving,
        re.sub(r"\.u_cell$", "", gate) if gate else "free")
    if len(quiet) == len(busy):
        candidates.append(row)
    if len(busy) >= WIDE:
        count = sum(1 for name in busy if recirculating(name))
        if count >= WIDE:
            recirculation.append(row + (count,))
candidates.sort(key=lambda row: -row[8])
rows = [[row[0], row[1], row[2], f"{row[4]:.4f}", mw(row[5]), mw(row[6]), mw(row[7]), mw(row[8]), row[9]]
    for row in candidates[:arguments.candidates]]
emit(f"{len(candidates)} registers have every bit clocked in every cycle with its Q toggling in fewer than "
    f"{QUIET_DATA:.0%} of cycles: {sum(row[2] for row in candidates)} flip-flops, "
    f"{mw(sum(row[5] for row in candidates))} mW in the flip-flops, {mw(sum(row[6] for row in candidates))} mW "
    f"of it at the clock pins, {mw(sum(row[7] for row in candidates))} mW of leaf buffers and an estimated saving "
    f"of {mw(sum(row[8] for row in candidates))} mW.")
emit()
rst_table(["register", "bits", "clocked", "most Q/cycle", "flop mW", "pins mW", "leaf mW", "saving mW", "clock"],
    rows, "Gating candidates, largest saving first.")
recirculation.sort(key=lambda row: -(row[6] + row[7]))
rows = [[row[0], row[1], row[2], row[10], f"{row[4]:.4f}", mw(row[5]), mw(row[6]), mw(row[7]), mw(row[8]), row[9]]
    for row in recirculation[:arguments.candidates]]
emit(f"{len(recirculation)} registers of {WIDE} or more bits clocked in every cycle have at least {WIDE} bits "
    f"whose D input reaches their own Q within two levels of logic (an enable held by recirculation), with "
    f"{sum(row[10] for row in recirculation)} such flip-flops and {mw(sum(row[6] + row[7] for row in recirculation))}"
    f" mW at their clock pins and leaf buffers.")
emit()
rst_table(["register", "bits", "clocked", "recirculating", "most Q/cycle", "flop mW", "pins mW", "leaf mW",
    "saving mW", "clock"], rows, "Wide registers holding through their own Q, largest clock power first.")

# logic against busy
title("Logic activity and unit busy flags", "-")
emit("From power/instances.tsv and activity/activity.tcl. The toggle density is the output toggles per cycle of "
    "the unit's logic cells, averaged. A busy flag is a single flip-flop whose name ends in busy, running, active, "
    "valid or _q, with the fraction of time that its Q is high.")
emit()
logic_count = Counter()
logic_toggles = defaultdict(float)
for name in instances:
    if kinds[name] != "logic" or name in clock_cells:
        continue
    cell, connections = instances[name]
    outputs = [pin for pin in connections if direction(cell, pin) == "output"]
    logic_count[unit[name]] += 1
    for pin in outputs:
        logic_toggles[unit[name]] += activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / cycle_rate
flags = defaultdict(list)
for register, names in registers.items():
    leaf_name = register.rsplit(".", 1)[-1]
    if len(names) == 1 and BUSY.search(leaf_name) and "[*]" not in register:
        flags[unit[names[0]]].append((register.split(".", 1)[-1], flop_rates[names[0]][3]))
rows = []
for item in units:
    if not logic_count[item]:
        continue
    listed = ", ".join(f"{name} {high:.2f}" for name, high in sorted(flags[item])[:6])
    rows.append([item, logic_count[item], mw(table[item]["logic"]), f"{logic_toggles[item] / logic_count[item]:.3f}",
        listed or "none"])
rst_table(["unit", "logic cells", "logic mW", "toggles/cell/cycle", "busy flags (high fraction)"], rows)

feeder = {}
frontier = []
for name in instances:
    if kinds[name] in ("flop", "macro"):
        feeder[name] = register_name(name) if kinds[name] == "flop" else name
        frontier.append(name)
while frontier:
    following = []
    for name in frontier:
        cell, connections = instances[name]
        for pin, net in connections.items():
            if direction(cell, pin) != "output":
                continue
            for target, _ in loads[net]:
                if target not in feeder and kinds[target] == "logic" and target not in clock_cells:
                    feeder[target] = feeder[name]
                    following.append(target)
    frontier = following
fed = defaultdict(float)
fed_cells = Counter()
for name, source in feeder.items():
    if kinds[name] == "logic":
        fed[source] += power[name][4]
        fed_cells[source] += 1
rows = []
for source, value in sorted(fed.items(), key=lambda item: -item[1])[:arguments.candidates]:
    names = registers.get(source, [])
    if names:
        clocked = sum(flop_rates[name][0] for name in names) / len(names) / clock_rate
        toggles = sum(flop_rates[name][1] for name in names) / len(names) / cycle_rate
        record = clock_cells.get(driver.get(instances[names[0]][1][flop_rates[names[0]][4]], ("", ""))[0])
        gate = re.sub(r"\.u_cell$", "", record["gate"]) if record and record["gate"] else "free"
        rows.append([source, len(names), f"{clocked:.3f}", f"{toggles:.3f}", gate, fed_cells[source], mw(value)])
    else:
        rows.append([source, "macro", "", "", "", fed_cells[source], mw(value)])
rst_table(["register or macro", "bits", "clocked", "Q toggles/bit/cycle", "clock", "logic cells", "logic mW"], rows,
    "Logic power by the register or macro output that first reaches each logic cell (forward from the register "
    "outputs, nearest first), largest first. Clocked is the CLK toggle rate over clk_core's.")

rows = []
for name in sorted(instances):
    if kinds[name] != "macro":
        continue
    pins = instances[name][1]
    row = [name, mw(power[name][4])]
    for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"):
        row.append(f"{activity[f'{name}.{pin}'][1]:.3f}" if f"{name}.{pin}" in activity else "")
    outputs = [key for key in pins if direction(instances[name][0], key) == "output"]
    toggles = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in outputs) / cycle_rate
    row.append(f"{toggles:.2f}")
    loaded = sum(1 for pin in outputs if loads.get(pins[pin]))
    row.append(f"{loaded}/{len(outputs)}")
    rows.append(row)
rst_table(["macro", "mW", "A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN", "read bits toggled/cycle",
    "read bits used"], rows, "SRAM macros: high fraction of each enable pin (activity/activity.tcl) and power "
    "(power/instances.tsv). The enables are active high.")

# clock tree
title("Clock tree", "-")
emit("From the netlist traced from the clock ports, power/instances.tsv, the fast corner SPEF and the DEF. Level "
    "is the number of cells from the clock port. Trunk buffers are the clock tree script's own "
    "(clk_core_root, _gap, _tap, _west).")
emit()
level_rows = defaultdict(Counter)
level_power = defaultdict(float)
for name, record in clock_cells.items():
    key = (record["root"], record["level"], record["kind"] if record["kind"] == "gate" else record["role"],
        "gated" if record["gate"] else "free")
    level_rows[key][instances[name][0].replace("sg13g2_", "")] += 1
    level_power[key] += power[name][4]
rows = []
for key in sorted(level_rows):
    rows.append([key[0], key[1], key[2], key[3], sum(level_rows[key].values()),
        ", ".join(f"{cell} {count}" for cell, count in sorted(level_rows[key].items())), mw(level_power[key])])
rst_table(["clock", "level", "role", "tree", "cells", "sizes", "mW"], rows)

histogram = defaultdict(Counter)
for name, record in clock_cells.items():
    below = sinks_below.get(name, [])
    if not below:
        continue
    if record["kind"] == "buffer":
        histogram["buffer, gated" if record["gate"] else "buffer, free"][len(below)] += 1
    else:
        histogram["gate output"][len(below)] += 1
largest = max((count for counter in histogram.values() for count in counter), default=0)
rows = []
for key in sorted(histogram):
    counter = histogram[key]
    total = sum(counter.values())
    sinks = sum(size * count for size, count in counter.items())
    rows.append([key, total, sinks, f"{sinks / total:.2f}"] + [counter.get(size, "") or 0 for size in range(1, largest + 1)])
rst_table(["driver of sinks", "drivers", "sinks", "mean"] + [str(size) for size in range(1, largest + 1)], rows,
    "Sinks for each leaf driver (flip-flop, clock gate and macro clock pins).")

rows = []
for (port, kind_name), count in sorted(free_sinks.items()):
    share = sum(pin_share[sink] for sink in free_sink_names[(port, kind_name)])
    rows.append([port, kind_name, count, mw(share)])
rows.append(["", "other loads of clock nets", len(other_clock_loads), ""])
rst_table(["clock", "free-running sink", "count", "free leaf mW"], rows,
    "Free-running sinks by kind, with the power of the free-running leaf buffers shared out to them.")

# wire capacitance from the SPEF, nondefault rules and distances from the DEF
scale = None
names = {}
capacitance = {}
in_map = False
wanted = set(clock_nets)
for number, line in enumerate(lines(paths["spef"]), 1):
    if line.startswith("*C_UNIT"):
        parts = line.split()
        scale = float(parts[1]) * {"PF": 1e-12, "FF": 1e-15}[parts[2].upper()]
    elif line.startswith("*NAME_MAP"):
        in_map = True
    elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
        parts = line.split(None, 1)
        if len(parts) == 2 and parts[0][1:].isdigit():
            names[parts[0]] = parts[1].strip().replace("\\", "")
        elif line.strip():
            in_map = False
    elif line.startswith("*D_NET"):
        parts = line.split()
        net = names.get(parts[1], parts[1]).replace("\\", "")
        capacitance[net] = float(parts[2])
if scale is None or not capacitance:
    fail(f"{paths['spef']} has no C_UNIT or no nets")
missing = [net for net in wanted if net not in capacitance and net not in ports]
if missing:
    fail(f"{paths['spef']} lacks {len(missing)} clock nets, e.g. {missing[:3]}")

rules = {}
placement = {}
pins_place = {}
section = None
current = None
dbu = None
for line in lines(paths["def"]):
    stripped = line.strip()
    if stripped.startswith("UNITS DISTANCE MICRONS"):
        dbu = float(stripped.split()[3])
    if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|NONDEFAULTRULES) ", stripped):
        section = stripped.split()[0]
        continue
    if stripped.startswith("END "):
        section = None
        continue
    if section == "COMPONENTS" and stripped.startswith("- "):
        found = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", stripped)
        if found:
            placement[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    elif section == "PINS":
        if stripped.startswith("- "):
            current = stripped.split()[1]
        found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", stripped)
        if found and current:
            pins_place[current] = (int(found.group(1)), int(found.group(2)))
    elif section == "NETS":
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
        if found:
            rules[current] = found.group(1)
if dbu is None or not placement or "clk_core" not in pins_place:
    fail(f"{paths['def']} has no units, components or clk_core pin")

rows = []
for label, test in (("trunk and its builder nets (nondefault rule)", lambda net: net in rules),
        ("free-running, default rule", lambda net: net not in rules and clock_nets[net] is None),
        ("below clock gates", lambda net: clock_nets[net] is not None)):
    chosen = [net for net in clock_nets if test(net) and net in capacitance]
    wire = sum(capacitance[net] for net in chosen) * scale
    switching = sum(power[driver[net][0]][2] for net in chosen if net in driver)
    rows.append([label, len(chosen), f"{wire * 1e12:.2f}", mw(switching)])
signal = sum(capacitance.values()) * scale
rst_table(["clock nets", "nets", "wire pF", "switching mW"], rows,
    f"Clock net wire capacitance from the fast corner SPEF (all nets together {signal * 1e12:.1f} pF) and "
    f"the switching power of their drivers.")
rule_names = Counter(rules.values())
emit(f"Nondefault rules on {len(rules)} nets ({', '.join(f'{name} {count}' for name, count in rule_names.items())}):"
    f" {', '.join(sorted(rules)[:8])}{' and more' if len(rules) > 8 else ''}.")
emit()

origin = pins_place["clk_core"]
distances = []
for name, record in list(sinks_below.items()):
    for sink, sort, pin in record:
        if sink in placement:
            x, y = placement[sink]
            distances.append(((abs(x - origin[0]) + abs(y - origin[1])) / dbu, sink))
distances.sort()
sink_depth = []
for name, below in sinks_below.items():
    if name in clock_cells and clock_cells[name]["root"] == "clk_core":
        sink_depth.extend([clock_cells[name]["level"]] * sum(1 for _, sort, _ in below if sort == "flop"))
gate_depth = [record["level"] for record in clock_cells.values() if record["root"] == "clk_core" and record["kind"] == "gate"]
latency = reported["clock_latency_ns"]
far = distances[-1][0]
emit(f"clk_core reaches its flip-flops through {min(sink_depth)} to {max(sink_depth)} cells, "
    f"{sum(sink_depth) / len(sink_depth):.1f} on average, and its clock gates at levels {min(gate_depth)} to "
    f"{max(gate_depth)}. The farthest sink, {distances[-1][1]}, lies {far:.0f} um (Manhattan) from the clk_core "
    f"pin, the median {distances[len(distances) // 2][0]:.0f} um. The insertion delay of {timing} is {latency:.3f} ns at "
    f"the slow corner, {latency / far * 1000:.3f} ns/mm of the farthest path, against the specification's "
    f"2.5 ns target.")
emit()

text = "\n".join(output) + "\n"
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
