import argparse
import random
import sys

PERIOD_A = 7142
PERIOD_B = 8928
PERIOD_HK = 20000

# The scanned states: select in force at the switch, and the pending value
STATES = {
    "select1_value0": (1, 0),
    "select0_value1": (0, 1),
    "select1_value1": (1, 1),
    "select0_value0": (0, 0),
}

# Phases of clk_a and clk_b at the fall of test_mode, in ps after their last
# rising edge: early in the high phase, late in the high phase, in the low phase
PHASES = [(500, 800), (3300, 4200), (5400, 6700)]


def fine(center, span, step, states):
    for state in states:
        for phase_a, phase_b in PHASES:
            for offset in range(center - span, center + span + 1, step):
                yield STATES[state] + (offset, phase_a, phase_b)


def coarse(step, states):
    for state in states:
        for offset in range(-PERIOD_HK // 2, PERIOD_HK // 2, step):
            phase_a = (offset * 7 + 1300) % PERIOD_A
            phase_b = (offset * 3 + 2900) % PERIOD_B
            yield STATES[state] + (offset, phase_a, phase_b)


def phases(offsets, grid, states):
    for state in states:
        for offset in offsets:
            for step_a in range(grid):
                for step_b in range(grid):
                    yield STATES[state] + (offset, PERIOD_A * step_a // grid, PERIOD_B * step_b // grid)


def scattered(count, seed, states):
    generator = random.Random(seed)
    for index in range(count):
        state = states[index % len(states)]
        yield STATES[state] + (generator.randrange(-PERIOD_HK // 2, PERIOD_HK // 2),
                               generator.randrange(PERIOD_A), generator.randrange(PERIOD_B))


parser = argparse.ArgumentParser()
parser.add_argument("sweep", choices=["fine", "coarse", "phases", "random"])
parser.add_argument("output")
parser.add_argument("--states", default=",".join(STATES))
parser.add_argument("--center", type=int, default=0, help="fine: middle of the window in ps from the clk_hk edge")
parser.add_argument("--span", type=int, default=200, help="fine: half window in ps")
parser.add_argument("--step", type=int, default=10, help="step in ps")
parser.add_argument("--offsets", default="0", help="phases: offsets in ps, comma-separated")
parser.add_argument("--grid", type=int, default=8, help="phases: steps of each clock's period")
parser.add_argument("--count", type=int, default=40, help="random: points")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

states = args.states.split(",")
for state in states:
    if state not in STATES:
        sys.exit(f"exit_points: unknown state {state}")
if args.sweep == "fine":
    points = list(fine(args.center, args.span, args.step, states))
elif args.sweep == "coarse":
    points = list(coarse(args.step, states))
elif args.sweep == "phases":
    points = list(phases([int(offset) for offset in args.offsets.split(",")], args.grid, states))
else:
    points = list(scattered(args.count, args.seed, states))
with open(args.output, "w") as target:
    for point in points:
        target.write(" ".join(str(field) for field in point) + "\n")
print(f"exit_points: {len(points)} points in {args.output}")
