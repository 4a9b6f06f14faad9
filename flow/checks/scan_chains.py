import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="Traces each scan chain of a flat netlist from scan_in[i] to scan_out[i], through buffers, "
    "delay cells and inverters, and writes the chains' lengths and inversions as simulator plusargs.")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--plusargs", required=True, help="file that gets +lengthI=N +invertI=B for each chain")
arguments = parser.parse_args()

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+")
PASSING = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+")


def fail(text):
    print(f"FAIL scan chains: {text}")
    sys.exit(1)


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


text = open(arguments.netlist).read()
top = re.search(r"^module\s+(\w+)", text, re.M)
if not top:
    fail(f"{arguments.netlist} holds no module")
body = text[top.end():text.index("endmodule", top.end())]

# nets joined by assignments, resolved to one name
alias = {}
for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
    alias[name(left)] = name(right)


def resolve(net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


masters = {}
pins = {}
loads = collections.defaultdict(list)
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
for master, instance, connections in statement.findall(body):
    if master in ("input", "output", "wire", "assign", "inout"):
        continue
    instance = name(instance)
    masters[instance] = master
    pins[instance] = {pin: resolve(name(net)) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections) if net}
    for pin, net in pins[instance].items():
        if pin in ("A", "SCD", "D", "GATE", "SCE", "CLK", "RESET_B") or pin.startswith(("A", "B", "C", "D")):
            loads[net].append((instance, pin))
if not masters:
    fail(f"no instances in {arguments.netlist}")


def next_stage(net, out_port):
    """Scan inputs and the scan output reached from a net through passing cells, with their inversions."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if resolve(out_port) == net:
            found.append(("port", inverted))
        for instance, pin in loads[net]:
            master = masters[instance]
            if pin == "SCD" and SCAN_FLOP.fullmatch(master):
                found.append((instance, inverted))
            elif pin == "A" and PASSING.fullmatch(master):
                output = pins[instance].get("X", pins[instance].get("Y"))
                if output:
                    queue.append((output, inverted ^ master.startswith("sg13g2_inv")))
    return found


lines = []
for chain in range(arguments.chains):
    scan_in = resolve(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    found = next_stage(scan_in, scan_out)
    flops = []
    inverted = 0
    while True:
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} forks or stops behind {where}: {found or 'nothing'}")
        stage, flip = found[0]
        inverted ^= flip
        if stage == "port":
            break
        if stage in flops:
            fail(f"chain {chain} runs in a loop at {stage}")
        flops.append(stage)
        outputs = [(pins[stage][pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins[stage]]
        found = [(hit, flip ^ negated) for net, negated in outputs for hit, flip in next_stage(net, scan_out)]
    if not flops:
        fail(f"chain {chain} holds no flop")
    print(f"chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}, {flops[0]} to {flops[-1]}")
    lines += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}"]

with open(arguments.plusargs, "w") as stream:
    stream.write("\n".join(lines) + "\n")
