import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="*", default=[], metavar="PATTERN")
    parser.add_argument("--instances", nargs="*", default=[], metavar="PATTERN")
    arguments = parser.parse_args()
    cells = [re.compile(pattern) for pattern in arguments.cells]
    instances = [re.compile(pattern) for pattern in arguments.instances]

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Every statement of a flat netlist ends at a semicolon, and an instance
    # statement holds none inside
    kept = []
    dropped = Counter()
    for statement in re.split(r"(?<=;)", text):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            master, name = found.group(1), found.group(2).lstrip("\\")
            if any(pattern.fullmatch(master) for pattern in cells) or \
                    any(pattern.fullmatch(name) for pattern in instances):
                dropped[master] += 1
                continue
        kept.append(statement)

    sys.stdout.write("".join(kept))
    total = sum(dropped.values())
    details = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items()))
    print(f"strip_cells: {total} cells taken off {arguments.netlist}" + (f" ({details})" if details else ""),
          file=sys.stderr)


if __name__ == "__main__":
    main()
