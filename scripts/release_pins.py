import argparse
import re
import sys
from pathlib import Path

# A signal pin of the DEF's PINS section: name, layer, shape and place
PIN = re.compile(
    r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+)\s*\n"
    r"\s*\+ PORT\s*\n"
    r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n"
    r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
    re.M,
)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

path = Path(args.def_path)
if not path.is_file():
    sys.exit(f"release_pins: missing {path}")
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"release_pins: no UNITS or PINS section in {path}")
scale = int(units.group(1))

rows = []
for match in PIN.finditer(section.group(2)):
    name, use, layer, x0, y0, x1, y1, x, y, orient = match.groups()
    if use != "SIGNAL":
        continue
    x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
    if orient != "N" or x0 != -x1 or y0 != -y1:
        sys.exit(f"release_pins: pin {name} has a shape off its centre or orientation {orient}")
    rows.append(f"{name} {layer} {x / scale:.3f} {y / scale:.3f} {(x1 - x0) / scale:.3f} {(y1 - y0) / scale:.3f}")

signal_pins = len(re.findall(r"\+ USE SIGNAL", section.group(2)))
if len(rows) != signal_pins:
    sys.exit(f"release_pins: read {len(rows)} of the {signal_pins} signal pins of {path}")

with open(args.out, "w") as out:
    out.write(f"# Pins of {args.release}, written by scripts/release_pins.py from its final DEF: name layer x y width height (um)\n")
    out.write("\n".join(rows) + "\n")
print(f"release_pins: {len(rows)} signal pins of {path}")
