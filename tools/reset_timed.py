import argparse
import os
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLOP = re.compile(r"sg13g2_s?dfr\w*")
LATCH = "u_regs.u_shift_gate.u_cell"
BANK = r"u_regs\.corr_shift\[([0-5])\](\$\S*)?"
REQUEST = r"u_regs\.request(\$\S*)?"
KEYWORDS = ("module", "input", "output", "wire", "inout", "assign")


# NETLIST
def instances(text):
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in KEYWORDS:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(");"):
            index += 1
        yield match.group(1), match.group(2), " ".join(lines[first:index + 1])
        index += 1


def pins(block):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", block)}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(scope, name, pin):
    if name.startswith("\\"):
        return f"{scope}.{name} .{pin}"
    return f"{scope}.{name}.{pin}"


def cells_of(path):
    return {name: (cell, pins(block)) for cell, name, block in instances(open(path).read())}


# PROBES
# The latch's pins, the bank's six flops in register order and every flop of
# the top and of the swept partition for the unknown check
def probes(arguments):
    top = cells_of(arguments.top)
    partition = cells_of(arguments.partition)
    instance = f"u_ant{arguments.index}"
    if instance not in top or top[instance][0] != os.environ.get("PARTITION", "dtc_antenna"):
        sys.exit(f"reset_timed: no partition {instance} in {arguments.top}")
    scope = f"reset_timed_tb.dut.{instance}"

    latch = "\\" + LATCH
    if latch not in partition or not partition[latch][0].startswith("sg13g2_slgcp"):
        sys.exit(f"reset_timed: no latch clock gate {LATCH} in {arguments.partition}")
    bank = {}
    for name, (cell, connections) in partition.items():
        match = re.fullmatch(BANK, plain(name))
        if match and FLOP.fullmatch(cell):
            if "Q" not in connections:
                sys.exit(f"reset_timed: {plain(name)} has no Q output")
            bank[int(match.group(1))] = reference(scope, name, "Q")
    if sorted(bank) != list(range(6)):
        sys.exit(f"reset_timed: the CORR_SHIFT bank has flops {sorted(bank)}, 0 to 5 expected")
    request = [name for name, (cell, _) in partition.items()
               if re.fullmatch(REQUEST, plain(name)) and FLOP.fullmatch(cell)]
    if len(request) != 1:
        sys.exit(f"reset_timed: {len(request)} flops for u_regs.request, one expected")

    flops = []
    for name, (cell, connections) in sorted(top.items()):
        if FLOP.fullmatch(cell) and connections.get("Q"):
            flops.append((plain(name), reference("reset_timed_tb.dut", name, "Q")))
    for name, (cell, connections) in sorted(partition.items()):
        if FLOP.fullmatch(cell) and connections.get("Q"):
            flops.append((f"{instance}.{plain(name)}", reference(scope, name, "Q")))

    lines = ["module reset_timed_probes;"]
    lines.append(f"  wire gate = {reference(scope, latch, 'GATE')};")
    lines.append(f"  wire clock = {reference(scope, latch, 'CLK')};")
    lines.append(f"  wire gated_clock = {reference(scope, latch, 'GCLK')};")
    lines.append(f"  wire partition_reset_n = {scope}.rst_lane_n;")
    lines.append(f"  wire request = {reference(scope, request[0], 'Q')};")
    # bits 6:4 lane 1, bits 2:0 lane 0, as CORR_SHIFT reads
    lines.append(f"  wire [6:0] bank = {{{bank[5]}, {bank[4]}, {bank[3]}, 1'b0, {bank[2]}, {bank[1]}, {bank[0]}}};")
    lines.append(f"  localparam int FLOPS = {len(flops)};")
    lines.append("  bit known[FLOPS];")
    lines.append("")
    lines.append("  function automatic void snapshot();")
    for index, (_, ref) in enumerate(flops):
        lines.append(f"    known[{index}] = !$isunknown({ref});")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Flops known at the last snapshot that are unknown now")
    lines.append("  function automatic int lost(output string first);")
    lines.append("    int count = 0;")
    lines.append("    first = \"\";")
    for index, (name, ref) in enumerate(flops):
        lines.append(f"    if (known[{index}] && $isunknown({ref})) begin")
        lines.append("      count++;")
        lines.append(f"      if (first == \"\") first = \"{name.replace(chr(92), '')}\";")
        lines.append("    end")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int unknown();")
    lines.append("    int count = 0;")
    for _, ref in flops:
        lines.append(f"    count += int'($isunknown({ref}));")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("endmodule")
    with open(arguments.probes, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    names = [f"latch\t{instance}.{LATCH}"]
    names += [f"bank\t{instance}.{plain(name)}" for name, (cell, _) in sorted(partition.items())
              if re.fullmatch(BANK, plain(name)) and FLOP.fullmatch(cell)]
    names += [f"gate\t{instance}.{plain(name)}" for name, (cell, _) in sorted(partition.items())
              if plain(name).startswith("u_regs.") and cell.startswith("sg13g2_slgcp") and name != latch]
    with open(arguments.names, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"reset_timed: latch {instance}.{LATCH}, bank of 6 flops, {len(flops)} flops checked for unknowns")


# WINDOW
# The latch's setup and hold limits for a falling GATE, from the file's
# values that the run takes, as ps from the latch's rising clock edge
def window(arguments):
    text = open(arguments.sdf).read()
    name = f"u_ant{arguments.index}/" + re.sub(r"([^A-Za-z0-9_])", r"\\\1", LATCH)
    start = text.find(f"(INSTANCE {name})")
    if start < 0:
        sys.exit(f"reset_timed: no cell {name} in {arguments.sdf}")
    stop = text.find("(CELL", start)
    cell = text[start:stop if stop > 0 else len(text)]
    limits = {}
    for check in ("SETUP", "HOLD"):
        match = re.search(r"\(" + check + r" \(negedge GATE\) \(posedge CLK\) \(([-0-9.]+)::([-0-9.]+)\)\)", cell)
        if not match:
            sys.exit(f"reset_timed: no {check} of a falling GATE at {name}")
        value = float(match.group(1) if arguments.delay == "min" else match.group(2))
        limits[check] = round(value * 1000)
    print(f"{-limits['SETUP']} {limits['HOLD']}")


# REPORT
def fields(line):
    head = line.split(" reason=", 1)
    entry = dict(item.split("=", 1) for item in head[0].split() if "=" in item)
    if len(head) == 2:
        entry["reason"] = head[1].strip()
    return entry


def read_log(log, failures):
    run = {"points": [], "calibration": None, "plan": None, "dumps": [], "figures": {}, "pulse": [],
           "failures": [], "resets": []}
    for line in open(log):
        if line.startswith("POINT "):
            try:
                entry = fields(line)
                for key in ("index", "cycle", "offset_ps", "answered", "lost"):
                    entry[key] = int(entry[key])
                for key in ("assert_ns", "edge_ns", "start_ns", "end_ns"):
                    entry[key] = float(entry[key])
                entry["gate_ps"] = None if entry["gate_ps"] == "steady" else int(entry["gate_ps"])
                entry["result"], entry["edge"], entry["held"]
            except (KeyError, ValueError) as error:
                failures.append(f"unparsed point line in {log} ({error}): {line.strip()}")
                continue
            entry["checks"] = []
            run["points"].append(entry)
        elif line.startswith("CALIBRATION "):
            run["calibration"] = fields(line)
        elif line.startswith("PLAN "):
            run["plan"] = fields(line)
        elif line.startswith("DUMP "):
            run["dumps"].append(line.split(None, 1)[1].strip())
        elif line.startswith("RESET "):
            run["resets"].append(float(fields(line)["at_ns"]))
        elif line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) >= 3:
                run["figures"][parts[1]] = parts[2]
        elif line.startswith("PULSE "):
            run["pulse"].append(line.strip())
        elif line.startswith("BENCH FAIL at "):
            match = re.match(r"BENCH FAIL at ([0-9.]+) ns: (.*)$", line.strip())
            if match:
                run["failures"].append((float(match.group(1)), match.group(2)))
            else:
                failures.append(f"unparsed failure line in {log}: {line.strip()}")
    return run


def report(arguments):
    failures = []
    names = defaultdict(list)
    for line in open(arguments.names):
        role, name = line.rstrip("\n").split("\t")
        names[role].append(name)
    if len(arguments.logs) != len(arguments.checks):
        failures.append("not one timing-check report a simulation")
    runs = [read_log(log, failures) for log in arguments.logs if os.path.isfile(log)]
    if len(runs) != len(arguments.logs):
        failures.append("a simulation left no log")
    points = sorted((entry for run in runs for entry in run["points"]), key=lambda entry: entry["index"])

    # One plan and one calibration in every simulation, and together they run every point
    plans = {tuple(sorted((key, value) for key, value in run["plan"].items() if key != "chunk"))
             for run in runs if run["plan"]}
    keys = ("clock_ps", "reset_ps", "first_edge_ps", "gate_rise_ps", "enable_cycle", "write_cycles", "setup_ps",
            "hold_ps", "from_ps", "to_ps", "step_ps")
    calibrations = {tuple(run["calibration"].get(key) for key in keys) for run in runs if run["calibration"]}
    if any(run["plan"] is None or run["calibration"] is None for run in runs):
        failures.append("a simulation printed no plan or no calibration")
    if len(plans) > 1 or len(calibrations) > 1:
        failures.append("the simulations planned or calibrated differently")
    total = int(dict(plans.pop())["points"]) if len(plans) == 1 else None
    if total is None or [entry["index"] for entry in points] != list(range(total)):
        failures.append(f"{len(points)} points reported of {total} planned")
    calibration = dict(zip(keys, calibrations.pop())) if len(calibrations) == 1 else {}
    calibration.update({key: value for run in runs[:1] if run["calibration"]
                        for key, value in run["calibration"].items() if key not in calibration})

    # Timing checks at the latch and the bank, given to the point that spans them
    rows = 0
    elsewhere = Counter()
    other_gates = Counter()
    judged = set(names["latch"]) | set(names["bank"])
    outside = []
    for run, path in zip(runs, arguments.checks):
        if not os.path.isfile(path):
            failures.append(f"no timing-check report {path}")
            continue
        header = None
        for line in open(path):
            parts = line.rstrip("\n").split("\t")
            if header is None:
                header = parts
                if parts[:4] != ["t", "instance", "cell", "check"]:
                    failures.append(f"unexpected header of the timing-check report {path}: {line.strip()}")
                    break
                continue
            if len(parts) < 8:
                failures.append(f"unparsed timing-check row: {line.strip()}")
                continue
            rows += 1
            time_ps = int(parts[0])
            instance = re.sub(r"^reset_timed_tb\.dut\.", "", parts[1])
            if instance in judged:
                row = f"{parts[3]} at {instance}, limit {parts[6]} ps, short by {parts[7]} ps, at {time_ps} ps"
                owners = [entry for entry in run["points"]
                          if entry["start_ns"] * 1000 <= time_ps <= entry["end_ns"] * 1000]
                if owners:
                    owners[0]["checks"].append(row)
                    kind = "latch_checks" if instance in names["latch"] else "bank_checks"
                    owners[0].setdefault(kind, []).append(row)
                else:
                    outside.append(row)
            elif instance in names["gate"]:
                other_gates[f"{instance} {parts[3]}"] += 1
            else:
                elsewhere[re.sub(r"\[[0-9]+\]\$.*$|\$.*$", "", instance) + " " + parts[3]] += 1

    # The bench's own checks, less the one that assumes zero delay: chan_valid
    # low within 0.5 ns of the lane reset's assertion, which the reset tree
    # takes longer to reach. Such a failure must come within 10 ns of one.
    zero_delay = re.compile(r"chan_valid is [01]+ while rst_lane_n is asserted$")
    excused = 0
    bench_failures = []
    for run in runs:
        for moment, reason in run["failures"]:
            if zero_delay.search(reason) and any(0 <= moment - at <= 10.0 for at in run["resets"]):
                excused += 1
            else:
                bench_failures.append(f"{moment:.3f} ns: {reason}")

    # SUMMARY
    out = []
    say = out.append
    enable = []
    say(f"reset_timed: run {arguments.name}, {len(points)} points of {total} planned in {len(runs)} simulations")
    if calibration:
        reset = int(calibration["reset_ps"])
        say(f"reset_timed: lane clock at the latch's clock pin {calibration['clock_ps']} ps after clk_a; rst_lane_n "
            f"at the partition's pin after {calibration.get('pin_ps')} ps, at request after "
            f"{calibration.get('request_ps')} ps, at the latch's enable after {reset} ps")
        say(f"reset_timed: latch window for a falling enable {calibration['setup_ps']} to {calibration['hold_ps']} ps "
            f"of the clock edge, swept {calibration['from_ps']} to {calibration['to_ps']} ps in "
            f"{calibration['step_ps']}-ps steps: rst_lane_n falls {int(calibration['from_ps']) - reset} to "
            f"{int(calibration['to_ps']) - reset} ps from the edge at the latch")
        say(f"reset_timed: the write spans {calibration['write_cycles']} lane cycles from the request to the "
            f"acknowledge, and the bank loads at edge {calibration['enable_cycle']}")
        enable = [entry for entry in points if entry["gate_ps"] is not None]
        if enable:
            measured = sorted(entry["gate_ps"] for entry in enable)
            offsets = sorted(entry["offset_ps"] for entry in enable)
            cycles = sorted({entry["cycle"] for entry in enable})
            say(f"reset_timed: the enable fell in {len(enable)} points of cycles {cycles}, {measured[0]} to "
                f"{measured[-1]} ps from the edge at the latch")
            misplaced = [entry for entry in enable if abs(entry["gate_ps"] - entry["offset_ps"]) > 1]
            if misplaced:
                failures.append(f"{len(misplaced)} points where the enable fell more than 1 ps from its place, "
                                f"the first at {misplaced[0]['gate_ps']} ps against {misplaced[0]['offset_ps']} ps")
            setup = int(calibration["setup_ps"])
            hold = int(calibration["hold_ps"])
            covered = any(setup <= value <= hold for value in measured)
            if offsets[0] > setup - 20 or offsets[-1] < hold + 20 or not covered:
                failures.append(f"the sweep does not cover the latch window with 20 ps either side "
                                f"({offsets[0]} to {offsets[-1]} ps)")
            enable_points = [entry for entry in points if entry["cycle"] == int(calibration["enable_cycle"])]
            kept = sorted(entry["offset_ps"] for entry in enable_points if entry["edge"] == "old")
            took = sorted(entry["offset_ps"] for entry in enable_points if entry["edge"] == "new")
            say(f"reset_timed: at the edge of the enable cycle the bank kept its value for offsets "
                f"{kept[0] if kept else '-'} to {kept[-1] if kept else '-'} ps ({len(kept)} points) and took the "
                f"written one for {took[0] if took else '-'} to {took[-1] if took else '-'} ps ({len(took)} points)")
        else:
            failures.append("the enable never fell in the sweep")
    held = Counter(entry["held"] for entry in points)
    say(f"reset_timed: in reset the bank held the old value in {held['old']} points and the written one in "
        f"{held['new']}, another in {len(points) - held['old'] - held['new']}")
    answered = sum(entry["answered"] for entry in points)
    say(f"reset_timed: {answered} writes were acknowledged before the reset, {len(points) - answered} after "
        f"the release")
    mismatches = [entry for entry in points if entry["result"] != "pass"]
    checked = [entry for entry in points if entry["checks"]]
    say(f"reset_timed: readback, bank in reset or lost flops failed in {len(mismatches)} points; timing checks at the "
        f"latch or the bank in {len(checked)} points")
    for entry in checked[:16]:
        say(f"reset_timed: point {entry['index']} cycle {entry['cycle']} offset {entry['offset_ps']} ps, enable at "
            f"{entry['gate_ps']} ps, bank {entry['edge']} at the edge: " + "; ".join(entry["checks"]))
    for entry in mismatches[:16]:
        say(f"reset_timed: point {entry['index']} cycle {entry['cycle']} offset {entry['offset_ps']} ps: "
            f"{entry.get('reason', entry['result'])}")
    dumps = [line for run in runs for line in run["dumps"]]
    say(f"reset_timed: {len(dumps)} next dumps compared, {sum(1 for line in dumps if not line.endswith(' pass'))} "
        f"failed")
    for line in dumps:
        if not line.endswith(" pass"):
            say(f"reset_timed: dump {line}")
    gated = {}
    for key in ("gated_clock_high_ns", "gated_clock_low_ns"):
        values = [float(run["figures"][key]) for run in runs if key in run["figures"]]
        gated[key] = (min(values) if values else None, len(values))
    say(f"reset_timed: shortest phases of the bank's gated clock, high {gated['gated_clock_high_ns'][0]} ns, "
        f"low {gated['gated_clock_low_ns'][0]} ns")
    for point in ("switch_output", "u_ant0_lane_clk", "u_ant1_lane_clk", "u_ant2_lane_clk", "u_ant3_lane_clk"):
        high = [float(run["figures"]["lane_clock_high_ns_" + point]) for run in runs
                if "lane_clock_high_ns_" + point in run["figures"]]
        low = [float(run["figures"]["lane_clock_low_ns_" + point]) for run in runs
               if "lane_clock_low_ns_" + point in run["figures"]]
        say(f"reset_timed: shortest phases at {point}, high {min(high) if high else 'none'} ns, "
            f"low {min(low) if low else 'none'} ns")
    say(f"reset_timed: timing-check rows {rows}, at the latch and the bank "
        f"{sum(len(entry['checks']) for entry in points) + len(outside)}")
    for name, count in other_gates.most_common():
        say(f"reset_timed: other gates of the partition's registers, not judged: {count} {name}")
    for name, count in elsewhere.most_common(8):
        say(f"reset_timed: elsewhere, not judged: {count} {name}")
    if excused:
        say(f"reset_timed: {excused} failures of the bench's zero-delay chan_valid check within 10 ns of an "
            f"assertion, not judged")

    # VERDICT
    # The sweep puts the enable's fall into the latch's window on purpose, so
    # the latch's own checks there are the case under test: they must fire
    # in at least one point, and only where the enable fell within 10 ps of
    # the window. A check at a bank flop, or at the latch elsewhere, fails.
    latch_points = [entry for entry in points if entry.get("latch_checks")]
    say(f"reset_timed: the latch's checks fired in {len(latch_points)} points, the case under test")
    if calibration and enable:
        stray = [entry for entry in latch_points if entry["gate_ps"] is None
                 or not setup - 10 <= entry["gate_ps"] <= hold + 10]
        if stray:
            failures.append(f"latch checks in {len(stray)} points whose enable fell outside its window, the first "
                            f"point {stray[0]['index']}: {stray[0]['latch_checks'][0]}")
    if not latch_points:
        failures.append("the latch's checks fired in no point, so the sweep never met its window")
    bank_points = [entry for entry in points if entry.get("bank_checks")]
    if bank_points:
        failures.append(f"timing checks at the bank's flops in {len(bank_points)} points, the first "
                        f"{bank_points[0]['bank_checks'][0]}")
    if outside:
        failures.append(f"{len(outside)} timing checks at the latch or the bank outside every point, the first "
                        f"{outside[0]}")
    if mismatches:
        failures.append(f"readback, bank in reset or lost flops failed in {len(mismatches)} points")
    if bench_failures:
        failures.append(f"{len(bench_failures)} failures of the bench, the first at {bench_failures[0]}")
    if any(not run["dumps"] for run in runs) or any(not line.endswith(" pass") for line in dumps):
        failures.append("a next dump failed or a simulation compared none")
    for run in runs:
        if "PULSE PASS" not in run["pulse"]:
            failures.append(f"lane-clock monitor: {run['pulse'][0] if run['pulse'] else 'no verdict'}")
            break
    for key, (value, count) in gated.items():
        if count != len(runs):
            failures.append(f"no {key} figure in every simulation")
        elif value < 3.5:
            failures.append(f"a phase of {value} ns at the bank's gated clock")
    for line in out:
        print(line)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(out + [f"reset_timed: FAIL, {reason}" for reason in failures]) + "\n")
    for reason in failures:
        print(f"reset_timed: FAIL, {reason}", file=sys.stderr)
    return 1 if failures else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
probe_command = commands.add_parser("probes")
probe_command.add_argument("top")
probe_command.add_argument("partition")
probe_command.add_argument("index", type=int)
probe_command.add_argument("probes")
probe_command.add_argument("names")
window_command = commands.add_parser("window")
window_command.add_argument("sdf")
window_command.add_argument("delay", choices=["min", "max"])
window_command.add_argument("index", type=int)
report_command = commands.add_parser("report")
report_command.add_argument("name")
report_command.add_argument("names")
report_command.add_argument("summary")
report_command.add_argument("--logs", nargs="+", required=True)
report_command.add_argument("--checks", nargs="+", required=True)
arguments = parser.parse_args()
if arguments.command == "probes":
    probes(arguments)
elif arguments.command == "window":
    window(arguments)
else:
    sys.exit(report(arguments))
