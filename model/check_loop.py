import os

# One thread for the numerical library, set before it loads, so that runs
# share the machine and give the same bits every time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import math

import numpy as np

import coefficients
import dtc_model
import make_cases
from dtc_model import LANES, unpack_entry


class LateReference(dtc_model.Block):
    """A reference one sample later at the correlator, which puts lag j at offset j - LAGS/2 - 1."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.ri.first += 1
        self.rq.first += 1


def carrier_phase(case, first, last):
    # The phase of the central lag's sum is the lane's carrier phase against
    # the reference. It is zero once the lane carries the delayed analog signal.
    centre = case.lags // 2
    phases = []
    for lane in range(LANES):
        in_phase = sum(case.results[k].i16[lane][centre] for k in range(first, last + 1))
        quadrature = sum(case.results[k].q16[lane][centre] for k in range(first, last + 1))
        phases.append(math.degrees(math.atan2(quadrature, in_phase)))
    return phases


def table_phase_error(mode, table_mode, band):
    rate = make_cases.RATES[mode]
    table = coefficients.table(make_cases.RATES[table_mode], band)
    analog = np.linspace(band[0], band[1], 101)
    worst = 0.0
    for fraction, word in enumerate(table):
        wanted = np.exp(-2j * np.pi * analog * fraction / 64 / rate)
        response = coefficients.response(unpack_entry(word), rate, analog)
        worst = max(worst, np.degrees(np.abs(np.angle(response / wanted))).max())
    return worst


def report(case, title, band):
    last = case.frames - 3
    settled = case.settled_frame(last)
    rate = make_cases.RATES[case.mode]
    print(f"{title}: lane clock {make_cases.LANE_CLOCKS[case.mode]}, {rate / 1e6:g} MHz, "
          f"Nyquist zone {coefficients.nyquist_zone(band[0], rate)}")
    print("LANE_DELAY minus target in 1/64 sample")
    print("frame" + "".join(f"{f'lane {lane}':>9}" for lane in range(LANES)))
    for k in range(last + 1):
        print(f"{k:5d}" + "".join(f"{error:9.1f}" for error in case.delay_error(k)))

    if settled <= last:
        worst = max(abs(error) for k in range(settled, last + 1) for error in case.delay_error(k))
        print(f"every lane within {make_cases.TOLERANCE}/64 sample from frame {settled} on, "
              f"largest error from there {worst:.1f}/64")
    else:
        worst = max(abs(error) for error in case.delay_error(last))
        print(f"not every lane within {make_cases.TOLERANCE}/64 sample by frame {last}, "
              f"largest error there {worst:.1f}/64")

    phases = carrier_phase(case, last - 3, case.frames - 1)
    print(f"carrier phase at the central lag, frames {last - 3} to {case.frames - 1}, degrees: "
          + " ".join(f"{phase:.0f}" for phase in phases))
    print()
    return phases


def summary(cases):
    print("Summary: LANE_DELAY minus target in 1/64 sample, lanes 0 and 1 and the largest of lanes 2 to 7")
    print("frame" + "".join(f"{f'{mode.upper()} {column}':>10}" for mode in cases for column in ("0", "1", "2-7")))
    for k in range(cases["a"].frames - 2):
        row = []
        for case in cases.values():
            errors = case.delay_error(k)
            row += [errors[0], errors[1], max(abs(error) for error in errors[2:])]
        print(f"{k:5d}" + "".join(f"{value:10.1f}" for value in row))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lags", type=int, default=make_cases.LAGS)
    parser.add_argument("--band", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        default=[value / 1e6 for value in make_cases.BAND], help="analog band in MHz")
    arguments = parser.parse_args()
    band = (arguments.band[0] * 1e6, arguments.band[1] * 1e6)

    print(f"LAGS {arguments.lags}, kp {make_cases.KP}, ki {make_cases.KI}, shifts {make_cases.SHIFT}, "
          f"band {band[0] / 1e6:g} to {band[1] / 1e6:g} MHz, "
          f"residuals {' '.join(f'{value:g}' for value in make_cases.residuals(arguments.lags))}")
    print()

    cases = {}
    for mode in make_cases.RATES:
        cases[mode] = make_cases.run_case(mode, arguments.lags, band=band)
        report(cases[mode], f"Mode {mode.upper()} with its own table", band)
    summary(cases)

    for mode in make_cases.RATES:
        zero = make_cases.zero_case(mode, arguments.lags, band=band)
        report(zero, f"Mode {mode.upper()}, residual 0 in every lane", band)

    late = make_cases.zero_case("a", arguments.lags, band=band, block=LateReference)
    report(late, "Mode A, residual 0, reference one sample late", band)
    print(f"with the reference one sample late every lane settles a sample too late, "
          f"LANE_DELAY minus target at frame {late.frames - 3}: "
          f"{' '.join(f'{error:g}' for error in late.delay_error(late.frames - 3))}")
    print()

    wrong = make_cases.run_case("b", arguments.lags, table_mode="a", band=band)
    phases = report(wrong, "Mode B with the mode A table", band)
    print(f"largest carrier phase with the wrong table: {max(abs(phase) for phase in phases):.0f} degrees")
    print()

    print("largest phase error of a table entry over the band, degrees")
    for mode, table_mode in (("a", "a"), ("b", "b"), ("b", "a"), ("a", "b")):
        print(f"mode {mode.upper()} with the mode {table_mode.upper()} table: "
              f"{table_phase_error(mode, table_mode, band):.1f}")


if __name__ == "__main__":
    main()
