import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")


# Instance blocks of a netlist: cell, name and text
def instances(text):
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(");"):
            index += 1
        yield match.group(1), match.group(2), " ".join(lines[first:index + 1])
        index += 1


def connection(block, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", block)
    return match.group(1) if match else None


# The cell and output pin that drive a pin of a partition instance
def driver(text, partition, pin):
    net = None
    for cell, name, block in instances(text):
        if name == partition:
            net = connection(block, pin)
    if not net:
        sys.exit(f"sdf_fault: no {partition} with pin {pin} in the netlist")
    found = []
    for cell, name, block in instances(text):
        if not cell.startswith("sg13g2_"):
            continue
        for output in OUTPUTS:
            if connection(block, output) == net:
                found.append((name, output))
    if len(found) != 1:
        sys.exit(f"sdf_fault: {len(found)} drivers of {net}, one expected")
    return net, found[0]


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


# FAULTS
# Adds DELAY ns to the fall value of every arc into the pin
def late_fall(sdf, name, pin, delay):
    start = sdf.find(f"(INSTANCE {sdf_name(name)})")
    if start < 0:
        sys.exit(f"sdf_fault: no cell {name} in the SDF")
    stop = sdf.find("(CELL", start)
    if stop < 0:
        stop = len(sdf)
    cell = sdf[start:stop]
    row = re.compile(r"(\(IOPATH \S+ " + re.escape(pin) + r" \([^()]*\) )\(([-0-9.]+)::([-0-9.]+)\)\)")

    def stretch(match):
        low = float(match.group(2)) + delay
        high = float(match.group(3)) + delay
        print(f"sdf_fault: {name} {match.group(1).split()[1]} to {pin}, fall "
              f"{match.group(3)} ns made {high:.4f} ns")
        return f"{match.group(1)}({low:.4f}::{high:.4f}))"

    cell, count = row.subn(stretch, cell)
    if count == 0:
        sys.exit(f"sdf_fault: no arc with a fall delay into {name}/{pin}")
    return sdf[:start] + cell + sdf[stop:]


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["late-fall"])
parser.add_argument("sdf")
parser.add_argument("output")
parser.add_argument("--netlist", required=True, help="top netlist that the SDF was written for")
parser.add_argument("--partition", required=True, help="partition instance whose pin the fault reaches")
parser.add_argument("--pin", default="lane_clk")
parser.add_argument("--delay", type=float, default=0.3, help="ns added to the fall delay")
args = parser.parse_args()

with open(args.netlist) as source:
    netlist = source.read()
net, (name, pin) = driver(netlist, args.partition, args.pin)
print(f"sdf_fault: {args.partition}/{args.pin} is driven by {name}/{pin} on {net}")
with open(args.sdf) as source:
    sdf = source.read()
sdf = late_fall(sdf, name, pin, args.delay)
with open(args.output, "w") as target:
    target.write(sdf)
