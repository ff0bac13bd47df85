import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# Cell, name, first and last line of each instance
def instances(lines):
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(");"):
            index += 1
        yield match.group(1), match.group(2), first, index
        index += 1


def pin_line(lines, first, last, pin):
    for index in range(first, last + 1):
        if re.search(r"\." + pin + r"\(", lines[index]):
            return index
    return None


def scan_flops(lines):
    flops = []
    for cell, name, first, last in instances(lines):
        if cell.startswith("sg13g2_sdfrbp"):
            flops.append((name, pin_line(lines, first, last, "SCD")))
    return flops


def connection(line, pin):
    return re.search(r"\." + pin + r"\(([^()]*)\)", line).group(1)


def set_connection(line, pin, value):
    return re.sub(r"\." + pin + r"\([^()]*\)", lambda match: "." + pin + "(" + value + ")", line, count=1)


# FAULTS
def cut(lines):
    flops = scan_flops(lines)
    if len(flops) < 3:
        sys.exit("netlist_fault: fewer than three scan flops")
    name, line = flops[len(flops) // 3]
    print(f"netlist_fault: scan data of {name} ({connection(lines[line], 'SCD')}) cut")
    lines[line] = set_connection(lines[line], "SCD", "")


def swap(lines):
    flops = scan_flops(lines)
    if len(flops) < 3:
        sys.exit("netlist_fault: fewer than three scan flops")
    first_name, first_line = flops[len(flops) // 4]
    second_name, second_line = flops[3 * len(flops) // 4]
    first_net = connection(lines[first_line], "SCD")
    second_net = connection(lines[second_line], "SCD")
    print(f"netlist_fault: scan data of {first_name} ({first_net}) and {second_name} ({second_net}) swapped")
    lines[first_line] = set_connection(lines[first_line], "SCD", second_net)
    lines[second_line] = set_connection(lines[second_line], "SCD", first_net)


def no_reset(lines, pattern):
    count = 0
    for cell, name, first, last in instances(lines):
        if not fnmatch.fnmatchcase(name.lstrip("\\"), pattern):
            continue
        line = pin_line(lines, first, last, "RESET_B")
        if line is None:
            continue
        lines[line] = set_connection(lines[line], "RESET_B", "1'b1")
        count += 1
    if count == 0:
        sys.exit(f"netlist_fault: no flop with a reset matches {pattern}")
    print(f"netlist_fault: reset of {count} flops matching {pattern} tied inactive")


def tie(lines, pattern, pin, level):
    count = 0
    for cell, name, first, last in instances(lines):
        if not fnmatch.fnmatchcase(name.lstrip("\\"), pattern):
            continue
        line = pin_line(lines, first, last, pin)
        if line is None:
            continue
        print(f"netlist_fault: {pin} of {name} ({connection(lines[line], pin)}) tied {level}")
        lines[line] = set_connection(lines[line], pin, "1'b0" if level == "low" else "1'b1")
        count += 1
    if count == 0:
        sys.exit(f"netlist_fault: no cell with pin {pin} matches {pattern}")


def copy_net(lines, pattern, pin, source_pattern):
    source_net = None
    for cell, name, first, last in instances(lines):
        if fnmatch.fnmatchcase(name.lstrip("\\"), source_pattern):
            line = pin_line(lines, first, last, pin)
            if line is not None:
                source_net = connection(lines[line], pin)
                break
    if source_net is None:
        sys.exit(f"netlist_fault: no cell with pin {pin} matches {source_pattern}")
    count = 0
    for cell, name, first, last in instances(lines):
        if not fnmatch.fnmatchcase(name.lstrip("\\"), pattern):
            continue
        line = pin_line(lines, first, last, pin)
        if line is None:
            continue
        print(f"netlist_fault: {pin} of {name} ({connection(lines[line], pin)}) moved to {source_net}")
        lines[line] = set_connection(lines[line], pin, source_net)
        count += 1
    if count == 0:
        sys.exit(f"netlist_fault: no cell with pin {pin} matches {pattern}")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "swap", "no-reset", "tie-low", "tie-high", "copy-net"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instances", default="", help="glob of the cells for no-reset and the ties")
parser.add_argument("--pin", default="D", help="input pin for the ties and copy-net")
parser.add_argument("--from", dest="source", default="", help="glob of the cell whose net copy-net takes")
args = parser.parse_args()

with open(args.netlist) as source:
    lines = source.read().split("\n")
if args.fault == "cut":
    cut(lines)
elif args.fault == "swap":
    swap(lines)
elif args.fault == "copy-net":
    copy_net(lines, args.instances, args.pin, args.source)
elif args.fault == "no-reset":
    no_reset(lines, args.instances)
else:
    tie(lines, args.instances, args.pin, args.fault.removeprefix("tie-"))
with open(args.output, "w") as target:
    target.write("\n".join(lines))
