import re
import sys


def main():
    # The named output ports of the top become plain wires
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST TOP PORT...")
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports.py: no module {top} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"strip_ports.py: no single output declaration of {port}")

    sys.stdout.write(
        text[: header.start()]
        + f"module {top} ("
        + ",\n    ".join(kept)
        + ");"
        + body
        + text[body_end:]
    )


if __name__ == "__main__":
    main()
