import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK")
SIDES = ("a", "b")
KINDS = {0: "pause", 1: "leave by a RATE write", 2: "leave by rst_hk_n"}


# NETLIST
def instances(text):
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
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


def reference(name, pin):
    if name.startswith("\\"):
        return f"clock_pause_tb.dut.{name} .{pin}"
    return f"clock_pause_tb.dut.{name}.{pin}"


# The flop whose output reaches the latch's enable, through buffers and inverters
def enable_flop(cells, drivers, net):
    for _ in range(8):
        if net not in drivers:
            sys.exit(f"clock_pause: no driver of the enable net {net}")
        cell, name = drivers[net]
        if re.match(r"sg13g2_s?df", cell):
            return name
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            sys.exit(f"clock_pause: the enable net {net} comes from {cell} {plain(name)}, not a flop")
        net = cells[name][1].get("A")
    sys.exit("clock_pause: no flop within eight cells of the enable")


def find_flop(cells, pattern, what):
    found = [name for name in cells if re.fullmatch(pattern, plain(name)) and re.match(r"sg13g2_s?df", cells[name][0])]
    if len(found) != 1:
        sys.exit(f"clock_pause: {len(found)} flops for {what} ({pattern}), one expected")
    name = found[0]
    connections = cells[name][1]
    if "Q" in connections and connections["Q"]:
        return reference(name, "Q")
    if "Q_N" in connections and connections["Q_N"]:
        return "!" + reference(name, "Q_N")
    sys.exit(f"clock_pause: {plain(name)} drives nothing")


def probes(arguments):
    text = open(arguments.netlist).read()
    cells = {}
    drivers = {}
    for cell, name, block in instances(text):
        connections = pins(block)
        cells[name] = (cell, connections)
        for pin in OUTPUTS:
            if connections.get(pin):
                drivers[connections[pin]] = (cell, name)

    lines = []
    names = []
    signals = defaultdict(dict)
    for side in SIDES:
        gate = f"\\u_clock_switch.u_gate_{side}"
        if gate not in cells or not cells[gate][0].startswith("sg13g2_lgcp"):
            sys.exit(f"clock_pause: no latch clock gate u_clock_switch.u_gate_{side} in {arguments.netlist}")
        flop = enable_flop(cells, drivers, cells[gate][1]["GATE"])
        signals["enable"][side] = reference(gate, "GATE")
        signals["enable_clear_n"][side] = reference(flop, "RESET_B") if "RESET_B" in cells[flop][1] else "1'b1"
        signals["enable_data"][side] = reference(flop, "D")
        signals["gate_clock"][side] = reference(gate, "CLK")
        signals["absent"][side] = find_flop(cells, rf"u_clock_switch\.u_presence_{side}\.absent(\$\S*)?",
                                            f"the presence flag of clk_{side}")
        signals["count_top"][side] = find_flop(
            cells, rf"u_clock_switch\.u_presence_{side}\.sample_count\[3\](\$\S*)?",
            f"the top bit of the presence counter of clk_{side}")
        names.append(f"latch\t{side}\t{plain(gate)}")
        names.append(f"enable_flop\t{side}\t{plain(flop)}")
        print(f"clock_pause: clk_{side} latch u_clock_switch.u_gate_{side}, enable flop {plain(flop)}")

    lines.append("module clock_pause_probes;")
    for signal in ("enable", "gate_clock", "absent", "count_top", "enable_clear_n", "enable_data"):
        lines.append(f"  wire [1:0] {signal};")
    for signal in ("enable", "gate_clock", "absent", "count_top", "enable_clear_n", "enable_data"):
        lines.append(f"  assign {signal} = {{{signals[signal]['b']}, {signals[signal]['a']}}};")
    lines.append("endmodule")
    with open(arguments.probes, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.names, "w") as handle:
        handle.write("\n".join(names) + "\n")


# REPORT
def fields(line):
    return dict(item.split("=", 1) for item in line.split()[2:] if "=" in item)


def number(text):
    return None if text in (None, "none") else float(text)


# Value of a probed pin at a time
def level(changes, moment):
    value = None
    for time_ps, state in changes:
        if time_ps <= moment:
            value = state
    return value


# The enable flop's clear and data pins at the clock edge of a check. The
# clock is the reference of setup and hold and the data event of recovery
# and removal.
def flop_state(pins, row):
    clock = row["t_event"] if row["check"] in ("$recovery", "$removal", "$recrem") else row["t_ref"]
    clear = level(pins["clear_n"], clock)
    data = [level(pins["data"], moment) for moment in (clock - 400, clock, clock + 400)]
    changes = [time_ps for time_ps, _ in pins["data"] if clock - 400 < time_ps <= clock + 400]
    data_low = data == ["0", "0", "0"] and not changes
    text = "clear asserted" if clear == "0" else "clear released" if clear == "1" else "clear unknown"
    text += ", data low" if data_low else ", data not low"
    return text, clear == "0", data_low


def report(arguments):
    failures = []
    names = {}
    for line in open(arguments.names):
        role, side, name = line.rstrip("\n").split("\t")
        names[(role, side)] = name

    # events of the bench
    events = []
    pin_changes = defaultdict(list)
    resets = []
    phases = {}
    plan = None
    calibration = None
    for line in open(arguments.log):
        if line.startswith("EVENT "):
            try:
                entry = fields(line)
                entry["index"] = int(line.split()[1])
                for key in ("value", "restart_ns", "pause_ns", "start_ns", "end_ns"):
                    entry[key] = float(entry[key])
                entry["shorts"] = int(entry["shorts"])
                for key in ("clear_ns", "flag_ns", "clear_offset_ps", "flag_offset_ps"):
                    entry[key] = number(entry[key])
            except (KeyError, ValueError) as error:
                failures.append(f"unparsed event line ({error}): {line.strip()}")
                continue
            entry["latch"] = []
            entry["flop"] = []
            events.append(entry)
        elif line.startswith("PLAN "):
            plan = fields("x " + line)
        elif line.startswith("FIGURE lane_clock_") and "_ns_" in line:
            name, value = line.split()[1:3]
            phases[name[len("lane_clock_"):]] = value
        elif line.startswith("RESET "):
            resets.append(float(fields("x " + line)["at_ns"]) * 1000)
        elif line.startswith("PIN "):
            entry = fields("x " + line)
            pin_changes[(entry["side"], entry["pin"])].append((float(entry["at_ns"]) * 1000, entry["value"]))
        elif line.startswith("CALIBRATION "):
            calibration = fields("x " + line)
    if plan is None or calibration is None:
        failures.append("the bench printed no plan or no calibration")
        side = None
    else:
        side = plan["side"]
    if plan is not None and len(events) != int(plan["events"]):
        failures.append(f"{len(events)} events reported, {plan['events']} planned")

    # timing checks, given to the event that spans them
    rows = 0
    elsewhere = Counter()
    header = None
    for line in open(arguments.checks):
        parts = line.rstrip("\n").split("\t")
        if header is None:
            header = parts
            if parts[:4] != ["t", "instance", "cell", "check"]:
                failures.append(f"unexpected header of the timing-check report: {line.strip()}")
                break
            continue
        if len(parts) < 8:
            failures.append(f"unparsed timing-check row: {line.strip()}")
            continue
        rows += 1
        time_ps = int(parts[0])
        instance = parts[1].split(".", 1)[1] if parts[1].startswith("clock_pause_tb.") else parts[1]
        instance = instance[4:] if instance.startswith("dut.") else instance
        role = None
        for (kind, check_side), name in names.items():
            if instance == name:
                role = (kind, check_side)
        if role is None:
            elsewhere[re.sub(r"\[[0-9]+\]\$.*$|\$.*$", "", instance) + " " + parts[3]] += 1
            continue
        row = {"side": role[1], "check": parts[3], "t_ref": int(parts[4]), "t_event": int(parts[5]),
               "limit": int(parts[6]), "short_by": int(parts[7]), "time": time_ps}
        owner = None
        for entry in events:
            if entry["start_ns"] * 1000 <= time_ps <= entry["end_ns"] * 1000:
                owner = entry
        if owner is None:
            failures.append(f"{parts[3]} at {instance} at {time_ps} ps outside every pause event")
            continue
        owner["latch" if role[0] == "latch" else "flop"].append(row)

    # SUMMARY
    out = []
    say = out.append
    say(f"clock_pause: run {arguments.name}, {len(events)} events, side {side}, "
        f"kind {KINDS.get(int(plan['kind']), '?') if plan else '?'}")
    if calibration:
        say(f"clock_pause: calibration, {calibration['reference']} at {calibration['delay_ns']} ns "
            f"after the reference housekeeping edge")
    latch_events = [entry for entry in events if entry["latch"]]
    data_checks = ("$setup", "$hold", "$setuphold")
    # A data check while the clear holds the flop, and a release of the clear
    # while the data input is low, can change nothing: the flop holds 0 either way
    for entry in events:
        for row in entry["flop"]:
            pins = {"clear_n": pin_changes[(row["side"], "clear_n")], "data": pin_changes[(row["side"], "data")]}
            row["state"], cleared, data_low = flop_state(pins, row)
            if row["check"] in data_checks and any(0 <= row["t_event"] - reset < 3000 for reset in resets):
                row["state"] += ", data cleared by the rst_hk_n assertion"
            row["excused"] = (row["check"] in data_checks and cleared) or \
                (row["check"] in ("$recovery", "$removal", "$recrem") and data_low)
    setup_hold = [entry for entry in events if any(row["check"] in data_checks and not row["excused"]
                                                    for row in entry["flop"])]
    excused = [entry for entry in events if any(row["excused"] for row in entry["flop"])]
    recovery = [entry for entry in events if any(row["check"] in ("$recovery", "$removal", "$recrem")
                                                  and not row["excused"] for row in entry["flop"])]
    other_flop = [entry for entry in events if any(row["check"] not in
                  data_checks + ("$recovery", "$removal", "$recrem") for row in entry["flop"])]
    shorts = sum(entry["shorts"] for entry in events)
    for sweep in ("calibration", "fine", "later", "coarse"):
        group = [entry for entry in events if entry["sweep"] == sweep]
        if not group:
            continue
        flagged = [entry for entry in group if entry["flag_ns"] is not None]
        cleared = [entry for entry in group if entry["clear_ns"] is not None]
        running = [entry for entry in cleared if entry["clear_offset_ps"] is not None]
        say(f"clock_pause: {sweep:11s} {len(group):4d} events, flag fell in {len(flagged)}, "
            f"enable cleared in {len(cleared)} ({len(running)} with the clock running), "
            f"latch checks in {sum(1 for entry in group if entry['latch'])}, "
            f"enable-flop checks in {sum(1 for entry in group if entry['flop'])}, "
            f"short lane-clock phases {sum(entry['shorts'] for entry in group)}")
        if sweep == "coarse" and group:
            lengths = [entry["pause_ns"] for entry in flagged]
            if lengths:
                say(f"clock_pause: coarse, the flag fell for pauses of {min(lengths):.3f} to {max(lengths):.3f} ns "
                    f"(swept {min(e['pause_ns'] for e in group):.3f} to {max(e['pause_ns'] for e in group):.3f} ns)")
            lengths = [entry["pause_ns"] for entry in running]
            if lengths:
                say(f"clock_pause: coarse, the enable was cleared with the clock running for pauses of "
                    f"{min(lengths):.3f} to {max(lengths):.3f} ns")

    # The window of each fine sweep, in sweep steps and in measured offsets at the latch
    key = "clear_offset_ps" if calibration and calibration["reference"] == "clear" else "flag_offset_ps"
    for sweep in ("fine", "later"):
        fine = [entry for entry in events if entry["sweep"] == sweep]
        if not fine:
            continue
        offsets = sorted(entry[key] for entry in fine if entry[key] is not None)
        step = min((b["value"] - a["value"] for a, b in zip(fine, fine[1:])), default=0)
        gaps = [b - a for a, b in zip(offsets, offsets[1:])]
        if not offsets or offsets[0] > -300 or offsets[-1] < 100 or (gaps and max(gaps) > 2 * step + 2):
            failures.append(f"the {sweep} sweep's {key} do not cover -300 to +100 ps in steps of "
                            f"{step:.0f} ps (from {offsets[0] if offsets else None} to "
                            f"{offsets[-1] if offsets else None}, largest gap {max(gaps) if gaps else None})")
        else:
            say(f"clock_pause: {sweep}, {key} from {offsets[0]:.0f} to {offsets[-1]:.0f} ps, "
                f"largest step {max(gaps) if gaps else 0:.0f} ps")
        hits = [entry for entry in fine if entry["latch"]]
        if hits:
            values = [entry["value"] for entry in hits]
            measured = [entry[key] for entry in hits if entry[key] is not None]
            say(f"clock_pause: {sweep}, latch window {min(values):.0f} to {max(values):.0f} ps of the sweep "
                f"({len(hits)} events, {max(values) - min(values) + step:.0f} ps wide)"
                + (f", {key} {min(measured):.0f} to {max(measured):.0f} ps" if measured else "")
                + f", pause {min(e['pause_ns'] for e in hits):.3f} to {max(e['pause_ns'] for e in hits):.3f} ns")
    for entry in events:
        for row in entry["latch"] + entry["flop"]:
            where = "latch" if row in entry["latch"] else "enable_flop"
            state = "" if where == "latch" else ", " + row["state"] + (", excused" if row["excused"] else "")
            say(f"clock_pause: event {entry['index']} {entry['sweep']} {entry['value']:.3f}, pause "
                f"{entry['pause_ns']:.3f} ns, clear offset {entry['clear_offset_ps']}, "
                f"flag offset {entry['flag_offset_ps']}: {row['check']} at {names[(where, row['side'])]}, "
                f"limit {row['limit']} ps, short by {row['short_by']} ps, at {row['time']} ps{state}")
    for point in ("switch_output", "u_ant0_lane_clk", "u_ant1_lane_clk", "u_ant2_lane_clk", "u_ant3_lane_clk"):
        say(f"clock_pause: shortest phases at {point}, high {phases.get('high_ns_' + point, 'none')} ns, "
            f"low {phases.get('low_ns_' + point, 'none')} ns")
    say(f"clock_pause: timing-check rows {rows}, at the latches "
        f"{sum(len(entry['latch']) for entry in events)}, at the enable flops "
        f"{sum(len(entry['flop']) for entry in events)}")
    for name, count in elsewhere.most_common(8):
        say(f"clock_pause: elsewhere, not judged: {count} {name}")

    # VERDICT
    if latch_events:
        failures.append(f"timing checks at the gate's latch in {len(latch_events)} events")
    if setup_hold:
        failures.append(f"setup or hold checks at the enable flop in {len(setup_hold)} events")
    if excused:
        say(f"clock_pause: checks at the enable flop that can change nothing, not judged, in "
            f"{len(excused)} events")
    if other_flop:
        failures.append(f"other timing checks at the enable flop in {len(other_flop)} events")
    if recovery:
        failures.append(f"recovery or removal checks at the enable flop in {len(recovery)} events")
    if shorts:
        failures.append(f"{shorts} lane-clock phases under 3.5 ns in the pause events")
    for line in out:
        print(line)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(out + [f"clock_pause: FAIL, {reason}" for reason in failures]) + "\n")
    for reason in failures:
        print(f"clock_pause: FAIL, {reason}", file=sys.stderr)
    return 1 if failures else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
probe_command = commands.add_parser("probes")
probe_command.add_argument("netlist")
probe_command.add_argument("probes")
probe_command.add_argument("names")
report_command = commands.add_parser("report")
report_command.add_argument("name")
report_command.add_argument("log")
report_command.add_argument("checks")
report_command.add_argument("names")
report_command.add_argument("summary")
arguments = parser.parse_args()
if arguments.command == "probes":
    probes(arguments)
else:
    sys.exit(report(arguments))
