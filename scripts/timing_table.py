import argparse
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)


def read_rows(path, columns):
    if not path.is_file():
        fail(f"{path}: missing")
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            continue
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def ps(value):
    return f"{value * 1000:.0f}"


def verdict(value, limit, strict=False):
    over = value >= limit if strict else value > limit
    return "FAIL" if over else "pass"


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


# CLOCK TREE
SINK_COLUMNS = ["sink", "kind", "block", "adc", "rise_late", "fall_late", "rise_early", "fall_early"]


def read_root(path):
    words = path.read_text().split("\n", 1)[0].split()
    if len(words) != 6 or words[:2] != ["#", "clock"] or words[3] != "root":
        fail(f"{path}: no clock and root on the first line")
        return "?"
    return words[4]


def read_sinks(path):
    sinks = {}
    for row in read_rows(path, SINK_COLUMNS):
        try:
            times = {key: float(row[key]) for key in SINK_COLUMNS[4:]}
        except ValueError:
            fail(f"{path}: unreadable times of {row['sink']}")
            continue
        sinks[row["sink"]] = dict(row, **times)
    return sinks


def clock_tree(args):
    directory = Path(args.dir)
    judged = args.insertion is not None
    table = []
    matching = []
    boundary = []
    by_block = []
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            path = directory / f"{args.level}.{mode}.{corner}.tsv"
            sinks = read_sinks(path)
            if not sinks:
                continue
            sessions[mode, corner] = sinks
            root = read_root(path)
            leaves = [s for s in sinks.values() if s["kind"] in ("register", "memory")]
            registers = [s for s in leaves if s["kind"] == "register"]
            if not registers:
                fail(f"{path}: no register sinks")
                continue
            blocks = {s["block"] for s in leaves}
            pins = {s["block"]: s for s in sinks.values() if s["kind"] == "boundary"}
            for block in args.blocks:
                if block not in blocks:
                    fail(f"{path}: no sink inside {block}")
                if block not in pins:
                    fail(f"{path}: no clock pin of {block}")
                else:
                    boundary.append([mode, corner, block, f"{pins[block]['rise_late']:.3f}",
                                     f"{pins[block]['fall_late']:.3f}"])

            # The skew takes every sink, registers and memory clock pins;
            # the register-to-register figure stands beside it
            latest = max(leaves, key=lambda s: s["rise_late"])
            earliest = min(leaves, key=lambda s: s["rise_late"])
            first_register = min(registers, key=lambda s: s["rise_late"])
            last_register = max(registers, key=lambda s: s["rise_late"])
            memories = [s for s in leaves if s["kind"] == "memory"]
            skew = latest["rise_late"] - earliest["rise_late"]
            register_skew = last_register["rise_late"] - first_register["rise_late"]
            duty = max(leaves, key=lambda s: abs(s["rise_late"] - s["fall_late"]))
            duty_value = abs(duty["rise_late"] - duty["fall_late"])
            function = mode in args.function_modes
            row = [mode, corner, root, len(leaves), f"{earliest['rise_late']:.3f}",
                   f"{first_register['rise_late']:.3f}",
                   f"{min(s['rise_late'] for s in memories):.3f}" if memories else "-",
                   f"{latest['rise_late']:.3f}", f"{skew:.3f}", f"{register_skew:.3f}",
                   ps(duty_value) if function else "-"]
            if judged:
                checks = []
                if function:
                    checks.append("insertion " + verdict(latest["rise_late"], args.insertion))
                    if latest["rise_late"] > args.insertion:
                        fail(f"{mode} {corner}: insertion {latest['rise_late']:.3f} ns at {latest['sink']}")
                checks.append("skew " + verdict(skew, args.skew))
                if skew > args.skew:
                    fail(f"{mode} {corner}: skew {skew:.3f} ns over every sink, from {earliest['sink']} "
                         f"({earliest['kind']}) to {latest['sink']} ({latest['kind']})")
                if function and corner == args.duty_corner:
                    checks.append("duty " + verdict(duty_value, args.duty, strict=True))
                    if duty_value >= args.duty:
                        fail(f"{mode} {corner}: duty-cycle distortion {ps(duty_value)} ps at {duty['sink']}")
                row.append(" ".join(checks))
            table.append(row)
            if args.blocks:
                for block in sorted(blocks):
                    inside = [s["rise_late"] for s in registers if s["block"] == block]
                    if inside:
                        by_block.append([mode, corner, block, len(inside), f"{min(inside):.3f}", f"{max(inside):.3f}"])

    print(f"{args.level}: lane clock insertion, rising edge, late (ns); skew over every sink, registers and "
          f"memory clock pins, and from register to register")
    print_table(["mode", "corner", "root", "sinks", "first sink", "first register", "first memory", "last sink",
                 "skew", "register skew", "duty ps"] + (["checks"] if judged else []), table)
    if boundary:
        print(f"{args.level}: partition clock pins (ns)")
        print_table(["mode", "corner", "partition", "rise", "fall"], boundary)
        print(f"{args.level}: registers by level (ns)")
        print_table(["mode", "corner", "level", "registers", "first", "last"], by_block)
    if not judged:
        return

    # MODE MATCHING
    # The same ADC port registers in both modes, at each corner
    first, second = args.function_modes
    for corner in args.corners:
        if (first, corner) not in sessions or (second, corner) not in sessions:
            continue
        one = {name: s for name, s in sessions[first, corner].items() if s["adc"] == "1"}
        other = {name: s for name, s in sessions[second, corner].items() if s["adc"] == "1"}
        if not one or set(one) != set(other):
            fail(f"{corner}: the ADC port registers differ between {first} ({len(one)}) and {second} ({len(other)})")
            continue
        worst = max(one, key=lambda name: abs(one[name]["rise_late"] - other[name]["rise_late"]))
        value = abs(one[worst]["rise_late"] - other[worst]["rise_late"])
        check = verdict(value, args.matching)
        matching.append([corner, len(one), ps(value), worst, check])
        if check == "FAIL":
            fail(f"{corner}: mode matching {ps(value)} ps at {worst}")
    print(f"{args.level}: mode matching at the ADC port registers, |{first} - {second}|")
    print_table(["corner", "registers", "worst ps", "at", "check"], matching)
    print(f"Limits: insertion {args.insertion} ns in {first} and {second}, skew {args.skew} ns over every sink "
          f"in every mode, duty-cycle distortion under {ps(args.duty)} ps at {args.duty_corner}, mode matching "
          f"{ps(args.matching)} ps")


# FLAT TIMING
FLAT_COLUMNS = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "crossing_setup", "crossing_hold",
                "port_setup", "port_hold", "pulse_slack", "pulse_pin"]


def flat_timing(args):
    directory = Path(args.dir)
    table = []
    for mode in args.modes:
        for corner in args.corners:
            path = directory / f"{mode}.{corner}.tsv"
            rows = read_rows(path, FLAT_COLUMNS)
            if len(rows) != 1:
                continue
            row = rows[0]
            if (row["mode"], row["corner"]) != (mode, corner):
                fail(f"{path}: holds {row['mode']} {row['corner']}")
                continue
            try:
                setup = float(row["setup_wns"])
                hold = float(row["hold_wns"])
                pulse = float(row["pulse_slack"])
            except ValueError:
                fail(f"{path}: unreadable slack")
                continue
            check = "pass" if setup >= 0 and hold >= 0 and pulse >= 0 else "FAIL"
            if check == "FAIL":
                fail(f"{mode} {corner}: setup {setup} ns, hold {hold} ns, pulse width {pulse} ns at {row['pulse_pin']}")
            table.append([mode, corner, row["setup_wns"], row["setup_tns"], row["hold_wns"], row["hold_tns"],
                          row["crossing_setup"], row["crossing_hold"], row["port_setup"], row["port_hold"],
                          row["pulse_slack"], check])
    print("Flat timing across the hierarchy (ns), without the paths from and to the top's ports")
    print_table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "partition ports, setup",
                 "partition ports, hold", "top ports, setup", "top ports, hold", "pulse width", "check"], table)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
clock = commands.add_parser("clock")
clock.add_argument("--dir", required=True)
clock.add_argument("--level", required=True)
clock.add_argument("--blocks", nargs="*", default=[])
clock.add_argument("--modes", nargs="+", required=True)
clock.add_argument("--function-modes", nargs=2, required=True)
clock.add_argument("--corners", nargs="+", required=True)
clock.add_argument("--duty-corner")
clock.add_argument("--insertion", type=float)
clock.add_argument("--skew", type=float)
clock.add_argument("--matching", type=float)
clock.add_argument("--duty", type=float)
flat = commands.add_parser("flat")
flat.add_argument("--dir", required=True)
flat.add_argument("--modes", nargs="+", required=True)
flat.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()
if args.command == "clock":
    limits = [args.insertion, args.skew, args.matching, args.duty, args.duty_corner]
    if any(limit is not None for limit in limits) and None in limits:
        parser.error("give every limit and the duty-cycle corner, or none")

try:
    clock_tree(args) if args.command == "clock" else flat_timing(args)
except Exception as error:
    fail(f"unreadable results: {error!r}")
for message in failures:
    print(f"FAIL {message}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
