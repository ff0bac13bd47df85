import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# CLASSES
# A cell's class follows from its master, then from the name that the flow
# gave it when a step of the flow added it. The rest is the synthesized logic.
CLASSES = [
    "logic", "flops", "clock gates", "clock switch and muxes", "clock tree", "port buffers", "setup repair",
    "hold repair", "electrical repair", "antenna diodes", "tie cells",
]
CLOCK_CELLS = re.compile(r"(^|\.)(u_clock_switch\.u_(invert_[ab]|clock_or)|u_(lane|hk)_clock_mux\.u_\w+)$")
BY_NAME = [
    (re.compile(r"^(clkbuf_|clknet_|lane_clock_(trunk|drive)|clk_[ab]_registers)"), "clock tree"),
    (re.compile(r"^(port_buffer|input\d|output\d)"), "port buffers"),
    (re.compile(r"^hold\d"), "hold repair"),
    (re.compile(r"^(rebuffer|remap|split|sizeup|clone)"), "setup repair"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire\d)"), "electrical repair"),
]


def classify(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "clock gates"
    if CLOCK_CELLS.search(name):
        return "clock switch and muxes"
    if re.match(r"sg13g2_(s?df|dlh|dll)", master):
        return "flops"
    leaf = name.split("/")[-1].lstrip("\\")
    for pattern, kind in BY_NAME:
        if pattern.match(leaf):
            return kind
    return "logic"


def census(def_path, macros):
    if not def_path.is_file():
        sys.exit(f"cell_census: missing {def_path}")
    text = def_path.read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"cell_census: no COMPONENTS in {def_path}")
    counts = Counter()
    listed = 0
    for line in match.group(2).splitlines():
        found = re.match(r"^\s*- (\S+) (\S+)", line)
        if not found:
            continue
        listed += 1
        name, master = found.groups()
        if master in macros:
            continue
        kind = classify(name, master)
        if kind:
            counts[kind] += 1
    if listed != int(match.group(1)):
        sys.exit(f"cell_census: {def_path} lists {listed} components, not {match.group(1)}")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defs", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--estimate", nargs=2, action="append", metavar=("LEVEL", "CELLS"), default=[])
args = parser.parse_args()

estimates = dict(args.estimate)
tables = {level: census(Path(path), set(args.macros)) for level, path in args.defs}
levels = [level for level, path in args.defs]
print("Cells of the routed layouts by cause, fill cells left out")
print("\t".join(["class"] + levels))
for kind in CLASSES:
    print("\t".join([kind] + [str(tables[level][kind]) for level in levels]))
print("\t".join(["total"] + [str(sum(tables[level].values())) for level in levels]))
print("\t".join(["estimate"] + [estimates.get(level, "-") for level in levels]))
