import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+?)\s*;")

# Cells that pass the scan data on unchanged, and their output pin
PASSING = {"X": re.compile(r"sg13g2_(buf|dlygate)")}
INVERTING = {"Y": re.compile(r"sg13g2_inv_")}


def net_name(text):
    return text.strip().rstrip()


# Each instance as its cell, name and pin connections
def read_netlist(path):
    with open(path) as source:
        lines = source.read().split("\n")
    cells = []
    assigns = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if match:
            text = line
            while not lines[index].rstrip().endswith(");"):
                index += 1
                text += " " + lines[index]
            pins = {pin: net_name(net) for pin, net in PIN.findall(text)}
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
        else:
            match = ASSIGN.match(line)
            if match:
                assigns[net_name(match.group(1))] = net_name(match.group(2))
        index += 1
    return cells, assigns


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain", type=int)
parser.add_argument("flops", nargs="*", help="globs of flops whose positions are printed")
args = parser.parse_args()

cells, assigns = read_netlist(args.netlist)

# DRIVERS
drivers = {}
flops = {}
for cell, name, pins in cells:
    if cell.startswith("sg13g2_sdfrbp"):
        if "Q" not in pins or "SCD" not in pins:
            sys.exit(f"scan_chain: scan flop {name} has no Q or SCD connection")
        drivers[pins["Q"]] = ("flop", name)
        flops[name] = pins
        continue
    for pin, kind in (("X", PASSING["X"]), ("Y", INVERTING["Y"])):
        if kind.match(cell) and pin in pins and "A" in pins:
            drivers[pins[pin]] = ("inv" if pin == "Y" else "buf", pins["A"])


# The flop or port at the start of a scan data net, and whether the path inverts
def source(net):
    inverted = False
    for _ in range(64):
        if net in assigns and net not in drivers:
            net = assigns[net]
            continue
        if net not in drivers:
            return net, inverted
        kind, value = drivers[net]
        if kind == "flop":
            return "flop:" + value, inverted
        if kind == "inv":
            inverted = not inverted
        net = value
    sys.exit(f"scan_chain: no source for {net} within 64 cells")


# ORDER
successor = {}
for name, pins in flops.items():
    start, inverted = source(pins["SCD"])
    if inverted:
        sys.exit(f"scan_chain: the scan data of {name} is inverted")
    if start in successor:
        sys.exit(f"scan_chain: {start} feeds both {successor[start]} and {name}")
    successor[start] = name

port = f"scan_in[{args.chain}]"
if port not in successor:
    sys.exit(f"scan_chain: no scan flop takes {port}")
order = []
current = successor[port]
while True:
    order.append(current)
    if len(order) > len(flops):
        sys.exit("scan_chain: the chain loops")
    following = successor.get("flop:" + current)
    if following is None:
        break
    current = following

# The chain must end at its scan output
output = f"scan_out[{args.chain}]"
end_net = assigns.get(output, output)
end, inverted = source(end_net)
if end != "flop:" + order[-1] or inverted:
    sys.exit(f"scan_chain: {output} is not driven by the chain's last flop {order[-1]}")

print(f"length {len(order)}")
for pattern in args.flops:
    matches = [position for position, name in enumerate(order) if fnmatch.fnmatchcase(name, pattern)]
    if len(matches) != 1:
        sys.exit(f"scan_chain: {len(matches)} flops of chain {args.chain} match {pattern}")
    print(f"position {pattern} {matches[0]}")
