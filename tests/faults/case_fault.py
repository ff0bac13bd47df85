import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import make_cases  # noqa: E402


# Each case as the model writes it, but short of what the bench's guard asks:
# the strong cases with a reference of 40 rms, whose squares stay under 2**27,
# and the weak case with the loop cases' lane shift of 3, whose D exceeds 2**17
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="a copy of tests/cases, whose estimator cases are replaced")
    arguments = parser.parse_args()

    make_cases.STRONG_LEVEL = 40.0
    for mode in make_cases.RATES:
        case = make_cases.strong_case(mode)
        make_cases.write_case(case, arguments.out / f"strong_{mode}", make_cases.strong_info_lines(case))

    make_cases.WEAK_SHIFTS = [make_cases.SHIFT] * make_cases.LANES
    case = make_cases.weak_case("a")
    make_cases.write_case(case, arguments.out / "weak_a", make_cases.weak_info_lines(case))


if __name__ == "__main__":
    main()
