import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")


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


def connection(text, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text)
    return match.group(1) if match else None


# FAULTS
# The gate's output is ANDed once more with its enable behind the latch, as
# a gate without a latch would be. An enable that falls while the clock is
# high then cuts the pulse in progress short.
def gate_after_latch(lines, side):
    gate = f"\\u_clock_switch.u_gate_{side}"
    enable = output = None
    for cell, name, first, last in instances(lines):
        if name == gate:
            if not cell.startswith("sg13g2_lgcp"):
                sys.exit(f"clock_pause_fault: {gate} is a {cell}, not a latch clock gate")
            block = " ".join(lines[first:last + 1])
            enable = connection(block, "GATE")
            output = connection(block, "GCLK")
    if not enable or not output:
        sys.exit(f"clock_pause_fault: no {gate} with GATE and GCLK in the netlist")

    faulty = f"clock_pause_fault_{side}"
    loads = 0
    pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(output) + r"(\s*\))")
    for cell, name, first, last in instances(lines):
        if name == gate:
            continue
        for index in range(first, last + 1):
            lines[index], count = pattern.subn(lambda match: match.group(1) + faulty + match.group(2), lines[index])
            loads += count
    if loads == 0:
        sys.exit(f"clock_pause_fault: nothing loads {output}")

    for index, line in enumerate(lines):
        if re.match(r"^\s*wire\s+" + re.escape(output) + r"\s*;", line):
            lines.insert(index + 1, f" wire {faulty};")
            break
    else:
        sys.exit(f"clock_pause_fault: no wire {output}")
    for index, line in enumerate(lines):
        if line.strip() == "endmodule":
            lines.insert(index, f" sg13g2_and2_1 {faulty}_and (.A({output} ), .B({enable} ), .X({faulty}));")
            break
    print(f"clock_pause_fault: {gate} output {output} ANDed with its enable {enable} before its {loads} loads")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["gate-after-latch"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--side", choices=["a", "b"], default="a")
arguments = parser.parse_args()

lines = open(arguments.netlist).read().split("\n")
gate_after_latch(lines, arguments.side)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
