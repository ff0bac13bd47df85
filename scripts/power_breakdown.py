import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# CLASSES
# The names and masters follow the cell census, so that both tables count the
# same cells in each class. Flops split into gated and clocked every cycle
# by the connectivity of their clock pins in the DEF.
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
FLOP = re.compile(r"^sg13g2_(s?df|dlh|dll)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
CLOCK_SWITCH = re.compile(r"(^|\.)(u_clock_switch\.u_(invert_[ab]|clock_or)|u_(lane|hk)_clock_mux\.u_\w+)$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clknet_|lane_clock_(trunk|drive)|clk_[ab]_registers)")
BY_NAME = [
    (re.compile(r"^(port_buffer|input\d|output\d)"), "port buffers"),
    (re.compile(r"^hold\d"), "hold repair"),
    (re.compile(r"^(rebuffer|remap|split|sizeup|clone)"), "setup repair"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire\d)"), "electrical repair"),
]
ROWS = [
    ("clock tree", ["clock buffers", "clock switch and muxes", "clock gates"]),
    ("flops", ["flops clocked every cycle", "gated flops"]),
    ("logic", ["logic", "setup repair", "electrical repair", "hold repair", "port buffers", "tie cells",
               "antenna diodes", "fill and decap"]),
    ("macros", ["SRAMs", "partitions"]),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def classify(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill and decap"
    if master.startswith("RM_"):
        return "SRAMs"
    if not master.startswith("sg13g2_"):
        return "partitions"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master in TIES:
        return "tie cells"
    if master in CLOCK_GATES:
        return "clock gates"
    if CLOCK_SWITCH.search(name):
        return "clock switch and muxes"
    if FLOP.match(master):
        return "flops"
    leaf = name.split("/")[-1]
    if CLOCK_BUFFER.match(leaf):
        return "clock buffers"
    for pattern, kind in BY_NAME:
        if pattern.match(leaf):
            return kind
    return "logic"


# POWER TABLE
def read_power(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        try:
            power = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            fail(f"{path} line {number}: a power figure is not a number")
        name = fields[index["instance"]]
        if not name or name in cells:
            fail(f"{path} line {number}: instance '{name}' is empty or listed twice")
        cells[name] = (fields[index["cell"]], power["total_w"])
    return cells


# DEF CONNECTIVITY
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail(f"no NETS section in {path}")
    nets = []
    current = None
    for line in match.group(2).splitlines():
        start = re.match(r"^\s*- (\S+)(.*)$", line)
        if start:
            current = [start.group(2)]
            nets.append(current)
            continue
        if current is None or not current:
            continue
        stripped = line.strip()
        if stripped.startswith("+") or stripped.startswith("NEW") or stripped.startswith(";"):
            current.append(None)
            continue
        if current[-1] is not None:
            current.append(line)
    if len(nets) != int(match.group(1)):
        fail(f"{path} lists {len(nets)} nets, not {match.group(1)}")
    pins = {}
    members = []
    for number, parts in enumerate(nets):
        head = " ".join(part for part in parts if part is not None).split(" + ")[0].split(";")[0]
        connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        members.append(connections)
        for connection in connections:
            pins[connection] = number
    return pins, members


# CLOCK TRACING
# Walk from a flop's clock pin up through buffers and inverters. A clock
# gate's output on the way makes the flop gated. The first buffer is its leaf.
def trace(flop, pin, pins, members, masters):
    net = pins.get((flop, pin))
    if net is None:
        fail(f"flop {flop} has no net on its {pin} pin in the DEF")
    leaf = None
    for _ in range(64):
        driver = None
        for instance, name in members[net]:
            master = masters.get(instance, "")
            if master in CLOCK_GATES and name == "GCLK":
                return instance, leaf
            if PASS_THROUGH.match(master) and name in ("X", "Y"):
                driver = instance
        if driver is None:
            return None, leaf
        if leaf is None:
            leaf = driver
        net = pins.get((driver, "A"))
        if net is None:
            fail(f"clock buffer {driver} has no net on its input")
    fail(f"the clock of {flop} runs through more than 64 buffers")


# UNITS
def unit_of(name, depth):
    levels = name.split(".")[:-1][:depth]
    if not levels:
        return "(own flops)"
    return ".".join(re.sub(r"\[\d+\]", "[*]", level) for level in levels)


def register_of(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name))


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                     for column, (cell, width) in enumerate(zip(cells, widths)))


def table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    print(title)
    print(row(header, widths))
    print(row(["-" * width for width in widths], widths))
    for line in rows:
        print(row(line, widths))
    print()


parser = argparse.ArgumentParser()
parser.add_argument("power", type=Path, help="instances.tsv of the sign-off power run")
parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF of the same level")
parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
parser.add_argument("--registers", type=int, default=0, help="also list this many registers by power")
args = parser.parse_args()

cells = read_power(args.power)
masters = {name: master for name, (master, power) in cells.items()}
kinds = {name: classify(name, master) for name, master in masters.items()}
flops = [name for name, kind in kinds.items() if kind == "flops"]

gates = {}
leaves = {}
if args.def_path:
    pins, members = read_nets(args.def_path)
    for flop in flops:
        pin = next((pin for pin in CLOCK_PINS if (flop, pin) in pins), None)
        if pin is None:
            fail(f"flop {flop} has no clock pin in {args.def_path}")
        gates[flop], leaves[flop] = trace(flop, pin, pins, members, masters)
    for flop in flops:
        kinds[flop] = "gated flops" if gates[flop] else "flops clocked every cycle"
else:
    for flop in flops:
        kinds[flop] = "flops clocked every cycle"

# Each flop carries an even share of the leaf buffer above it
loads = defaultdict(int)
for flop, leaf in leaves.items():
    if leaf:
        loads[leaf] += 1
leaf_share = {flop: cells[leaf][1] / loads[leaf] if leaf else 0.0 for flop, leaf in leaves.items()}

# POWER BY CLASS
total = sum(power for master, power in cells.values())
counts = defaultdict(int)
sums = defaultdict(float)
for name, kind in kinds.items():
    counts[kind] += 1
    sums[kind] += cells[name][1]
rows = []
for group, members_of_group in ROWS:
    for kind in members_of_group:
        rows.append([f"{group}: {kind}", counts[kind], f"{sums[kind] * 1e3:.3f}", f"{100 * sums[kind] / total:.1f}"])
    group_sum = sum(sums[kind] for kind in members_of_group)
    rows.append([f"{group} total", sum(counts[kind] for kind in members_of_group), f"{group_sum * 1e3:.3f}",
                 f"{100 * group_sum / total:.1f}"])
rows.append(["all instances", len(cells), f"{total * 1e3:.3f}", "100.0"])
note = "" if args.def_path else " (no DEF given, so no flop counts as gated)"
table(f"Power by class, {args.power}{note}", ["class", "cells", "mW", "share %"], rows)

# FLOPS BY UNIT
units = defaultdict(lambda: {"every": [], "gated": []})
for flop in flops:
    units[unit_of(flop, args.depth)]["gated" if gates.get(flop) else "every"].append(cells[flop][1])
rows = []
for unit, split in sorted(units.items(), key=lambda item: -sum(item[1]["every"] + item[1]["gated"])):
    line = [unit]
    for key in ("every", "gated"):
        values = split[key]
        line += [len(values), f"{sum(values) * 1e3:.3f}", f"{sum(values) * 1e6 / len(values):.2f}" if values else "-"]
    line.append(f"{sum(split['every'] + split['gated']) * 1e3:.3f}")
    rows.append(line)
table(f"Flops by unit (first {args.depth} levels, indices folded)",
      ["unit", "every cycle", "mW", "uW/flop", "gated", "mW", "uW/flop", "total mW"], rows)

# CLOCK TREE LEAVES
# A leaf is a clock buffer that drives no other clock buffer. It is quiet
# when a clock gate stands above it.
if args.def_path:
    buffers = [name for name, kind in kinds.items() if kind == "clock buffers"]
    leaves_by = defaultdict(list)
    for buffer in buffers:
        output = pins.get((buffer, "X"), pins.get((buffer, "Y")))
        if output is None:
            fail(f"clock buffer {buffer} has no output net in {args.def_path}")
        sinks = [(instance, pin) for instance, pin in members[output] if instance != buffer]
        if any(kinds.get(instance) == "clock buffers" for instance, pin in sinks):
            continue
        flop_sinks = sum(1 for instance, pin in sinks if instance in gates and pin in CLOCK_PINS)
        gate_sinks = sum(1 for instance, pin in sinks if masters.get(instance) in CLOCK_GATES)
        macro_sinks = sum(1 for instance, pin in sinks if kinds.get(instance) in ("SRAMs", "partitions"))
        gate, first = trace(buffer, "A", pins, members, masters)
        clock = "after a gate" if gate else "every cycle"
        leaves_by[(masters[buffer], clock)].append((cells[buffer][1], flop_sinks, gate_sinks, macro_sinks))
    rows = []
    for (master, clock), values in sorted(leaves_by.items()):
        powers = [value[0] for value in values]
        rows.append([master, clock, len(values), f"{sum(powers) * 1e3:.3f}", f"{statistics.median(powers) * 1e6:.1f}",
                     sum(value[1] for value in values), max(value[1] for value in values),
                     sum(value[2] for value in values), sum(value[3] for value in values)])
    table("Leaf buffers of the clock tree (clock buffers that drive no clock buffer)",
          ["master", "clock", "leaves", "mW", "median uW", "flops", "most flops", "gates", "macros"], rows)

# REGISTERS
if args.registers:
    registers = defaultdict(list)
    for flop in flops:
        registers[(register_of(flop), "gated" if gates.get(flop) else "every cycle")].append(flop)
    ranked = sorted(registers.items(), key=lambda item: -sum(cells[flop][1] for flop in item[1]))[:args.registers]
    rows = []
    for (name, clock), members_of_register in ranked:
        power = sum(cells[flop][1] for flop in members_of_register)
        leaf_power = sum(leaf_share.get(flop, 0.0) for flop in members_of_register)
        rows.append([name, clock, len(members_of_register), f"{power * 1e3:.3f}",
                     f"{power * 1e6 / len(members_of_register):.2f}", f"{leaf_power * 1e3:.3f}"])
    table(f"The {args.registers} registers that draw most (indices folded, leaf mW is their share of their leaves)",
          ["register", "clock", "flops", "mW", "uW/flop", "leaf mW"], rows)
