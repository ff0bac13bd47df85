import os

# One thread for the numerical library, set before it loads, so that runs
# share the machine and give the same bits every time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import coefficients
import dtc_model
import stimulus
from dtc_model import FRAME, LANES, PARTITIONS

BAND = (236e6, 268e6)
RATES = {"a": 140e6, "b": 112e6}
LANE_CLOCKS = {"a": "clk_a", "b": "clk_b"}
LAGS = 10
FRAMES = 14
SEED = 1
REF_DELAY = 40.0
START_DELAY = 20
SPREAD = [2.5, -1.25, 0.3, -2.7, 0.0, 1.0]
KP = 9
KI = 76
SHIFT = 3
TOLERANCE = 3

# Strong correlation: the lanes carry the reference itself or its quadrature
# copy, whole samples ahead, both requantizers at shift 0
STRONG_FRAMES = 6
STRONG_LEVEL = 100.0
STRONG_LEADS = [3, 12, 20, 37, 64, 101, 180, 250]

# Weak correlation: the noise of the loop cases with lane shifts that keep
# the interpolator's N and D under 2**17
WEAK_FRAMES = 6
WEAK_RESIDUALS = [0.0, 1.5, 0.2, -0.1, -1.5, 0.3, 0.0, -0.2]
WEAK_SHIFTS = [7, 7, 6, 6, 7, 6, 6, 7]

# Residual 0 in every lane, in 1/64 sample: whole delays from the register
# line (3) into the RAM, and fractions from 8/64 to 63/64
ZERO_DELAYS = [192, 296, 1280, 2384, 4159, 6472, 11552, 16000]

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Release 1.3 at ten lags, and the twelve-lag derivative in a folder of its
# own with the residual-zero cases too
PRODUCTS = {
    "release_1_3": (LAGS, CASES, False),
    "lags12": (12, CASES / "lags12", True),
}


# CASE

def residuals(lags):
    return [lags / 2, -lags / 2] + SPREAD


def targets(lags):
    return [64 * (START_DELAY + residual) for residual in residuals(lags)]


def registers(lags):
    return dtc_model.Registers(
        lags=lags,
        loop_mode=dtc_model.MODE_LOOP,
        kp=KP,
        ki=KI,
        ref_shift=SHIFT,
        manual_delay=[START_DELAY * 64] * LANES,
        corr_shift=[SHIFT] * LANES,
    )


@dataclass
class Case:
    mode: str
    lags: int
    frames: int
    table: list
    registers: dtc_model.Registers
    channels: object
    results: list
    targets: list

    def delay_error(self, k):
        return [delay - target for delay, target in zip(self.results[k].lane_delay, self.targets)]

    def settled_frame(self, last):
        k = last + 1
        while k > 0 and max(abs(error) for error in self.delay_error(k - 1)) <= TOLERANCE:
            k -= 1
        return k


def run_case(mode, lags=LAGS, frames=FRAMES, table_mode=None, band=BAND):
    rate = RATES[mode]
    table = coefficients.table(RATES[table_mode or mode], band)
    delays = [REF_DELAY - (START_DELAY + residual) for residual in residuals(lags)] + [REF_DELAY]
    channels = stimulus.sample(stimulus.noise_tones(band, SEED), rate, delays, FRAME * frames)
    case_registers = registers(lags)
    block = dtc_model.Block(channels[:LANES], channels[LANES], case_registers, table)
    return Case(mode, lags, frames, table, case_registers, channels, block.run(frames), targets(lags))


# STRONG AND WEAK CORRELATION

def quadrature_frame(lane, k):
    return (lane + k) % 2 == 0


def strong_case(mode, lags=LAGS):
    rate = RATES[mode]
    table = coefficients.table(rate, BAND)
    length = FRAME * STRONG_FRAMES
    reach = length + max(STRONG_LEADS) + 8
    in_phase = stimulus.sample(stimulus.noise_tones(BAND, SEED), rate, [0.0], reach, level=STRONG_LEVEL)[0]
    quadrature = dtc_model.hilbert(dtc_model.Signal(in_phase), np.arange(reach))

    # The carrier phase of a lane against the reference switches between 0
    # and 90 degrees every frame, so that both sums of the central lag reach
    # the top of their range. Sample n of a lane reaches the correlator as
    # output n + lead, and the switch follows the output's frame.
    channels = np.zeros((LANES + 1, length), dtype=np.int64)
    channels[LANES] = in_phase[:length]
    index = np.arange(length)
    for lane, lead in enumerate(STRONG_LEADS):
        switched = np.array([quadrature_frame(lane, k) for k in range(STRONG_FRAMES + 1)])
        channels[lane] = np.where(switched[(index + lead) // FRAME], quadrature[index + lead], in_phase[index + lead])

    case_registers = dtc_model.Registers(
        lags=lags,
        loop_mode=dtc_model.MODE_LOOP,
        kp=KP,
        ki=KI,
        ref_shift=0,
        manual_delay=[64 * lead for lead in STRONG_LEADS],
        corr_shift=[0] * LANES,
    )
    block = dtc_model.Block(channels[:LANES], channels[LANES], case_registers, table)
    return Case(mode, lags, STRONG_FRAMES, table, case_registers, channels, block.run(STRONG_FRAMES),
                list(case_registers.manual_delay))


def weak_case(mode, lags=LAGS):
    rate = RATES[mode]
    table = coefficients.table(rate, BAND)
    delays = [REF_DELAY - (START_DELAY + residual) for residual in WEAK_RESIDUALS] + [REF_DELAY]
    channels = stimulus.sample(stimulus.noise_tones(BAND, SEED), rate, delays, FRAME * WEAK_FRAMES)
    case_registers = dtc_model.Registers(
        lags=lags,
        loop_mode=dtc_model.MODE_LOOP,
        kp=KP,
        ki=KI,
        ref_shift=SHIFT,
        manual_delay=[START_DELAY * 64] * LANES,
        corr_shift=list(WEAK_SHIFTS),
    )
    block = dtc_model.Block(channels[:LANES], channels[LANES], case_registers, table)
    return Case(mode, lags, WEAK_FRAMES, table, case_registers, channels, block.run(WEAK_FRAMES),
                [64 * (START_DELAY + residual) for residual in WEAK_RESIDUALS])


# RESIDUAL ZERO

def zero_case(mode, lags=LAGS, band=BAND, block=dtc_model.Block):
    rate = RATES[mode]
    table = coefficients.table(rate, band)
    delays = [REF_DELAY - delay / 64 for delay in ZERO_DELAYS] + [REF_DELAY]
    channels = stimulus.sample(stimulus.noise_tones(band, SEED), rate, delays, FRAME * FRAMES)
    case_registers = dtc_model.Registers(
        lags=lags,
        loop_mode=dtc_model.MODE_LOOP,
        kp=KP,
        ki=KI,
        ref_shift=SHIFT,
        manual_delay=list(ZERO_DELAYS),
        corr_shift=[SHIFT] * LANES,
    )
    model = block(channels[:LANES], channels[LANES], case_registers, table)
    return Case(mode, lags, FRAMES, table, case_registers, channels, model.run(FRAMES), list(ZERO_DELAYS))


# FILES

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def stimulus_lines(channels):
    lines = []
    for n in range(channels.shape[1]):
        word = int(channels[LANES, n]) & 0xFF
        for lane in range(LANES):
            word |= (int(channels[lane, n]) & 0xFF) << (8 * (lane + 1))
        lines.append(f"{word:018x}")
    return lines


def expect_lines(case):
    lines = []
    for result in case.results[:case.frames - 2]:
        word = 0
        for lane in range(LANES - 1, -1, -1):
            word = (word << 16) | (result.lane_delay[lane] & 0xFFFF)
            word = (word << 16) | (result.lane_error[lane] & 0xFFFF)
        lines.append(f"{word:064x}")
    return lines


def dump_lines(case):
    lines = []
    for result in case.results:
        for part in range(PARTITIONS):
            lines.extend(f"{word:08x}" for word in dtc_model.dump_words(result, part, case.lags))
    return lines


def number(value):
    return f"{value:g}"


def info_lines(case):
    last = case.frames - 3
    rate = RATES[case.mode]
    gains = (KI << 8) | KP
    return [
        f"mode = {case.mode}",
        f"lane_clock = {LANE_CLOCKS[case.mode]}",
        f"sample_rate_mhz = {number(rate / 1e6)}",
        f"band_mhz = {number(BAND[0] / 1e6)} {number(BAND[1] / 1e6)}",
        f"nyquist_zone = {coefficients.nyquist_zone(BAND[0], rate)}",
        f"lags = {case.lags}",
        f"frames = {case.frames}",
        f"samples = {case.frames * FRAME}",
        f"residual = {' '.join(number(value) for value in residuals(case.lags))}",
        f"start_delay = {START_DELAY * 64}",
        f"gains = 0x{gains:08x}",
        f"kp = {KP}",
        f"ki = {KI}",
        f"ref_shift = {SHIFT}",
        f"corr_shift = {SHIFT}",
        f"target_delay = {' '.join(number(value) for value in targets(case.lags))}",
        f"converged_delay = {' '.join(str(value) for value in case.results[last].lane_delay)}",
        f"converged_frame = {last}",
        f"tolerance = {TOLERANCE}",
        f"settled_frame = {case.settled_frame(last)}",
    ]


def common_info_lines(case):
    rate = RATES[case.mode]
    gains = (case.registers.ki << 8) | case.registers.kp
    return [
        f"mode = {case.mode}",
        f"lane_clock = {LANE_CLOCKS[case.mode]}",
        f"sample_rate_mhz = {number(rate / 1e6)}",
        f"band_mhz = {number(BAND[0] / 1e6)} {number(BAND[1] / 1e6)}",
        f"lags = {case.lags}",
        f"frames = {case.frames}",
        f"samples = {case.frames * FRAME}",
        f"gains = 0x{gains:08x}",
        f"ref_shift = {case.registers.ref_shift}",
        f"corr_shift = {' '.join(str(shift) for shift in case.registers.corr_shift)}",
        f"start_delay = {' '.join(str(delay) for delay in case.registers.manual_delay)}",
    ]


def strong_info_lines(case):
    return common_info_lines(case) + [
        f"reference_rms = {number(STRONG_LEVEL)}",
        f"lead = {' '.join(str(lead) for lead in STRONG_LEADS)}",
        "quadrature_frames = lane + frame even",
    ]


def weak_info_lines(case):
    return common_info_lines(case) + [
        f"residual = {' '.join(number(value) for value in WEAK_RESIDUALS)}",
    ]


def zero_info_lines(case):
    last = case.frames - 3
    return common_info_lines(case) + [
        f"nyquist_zone = {coefficients.nyquist_zone(BAND[0], RATES[case.mode])}",
        f"residual = {' '.join('0' for _ in range(LANES))}",
        f"target_delay = {' '.join(str(value) for value in case.targets)}",
        f"converged_delay = {' '.join(str(value) for value in case.results[last].lane_delay)}",
        f"converged_frame = {last}",
        f"tolerance = {TOLERANCE}",
        f"settled_frame = {case.settled_frame(last)}",
    ]


def table_lines(table):
    return [f"{word:016x}" for word in table]


def write_case(case, folder, info=None):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stim.hex", stimulus_lines(case.channels))
    write_lines(folder / "setup.hex", [f"{address:04x}{data:08x}" for address, data in case.registers.writes()])
    write_lines(folder / "expect.hex", expect_lines(case))
    write_lines(folder / "dump.hex", dump_lines(case))
    write_lines(folder / "info.txt", info if info is not None else info_lines(case))


def write_product(lags, out, residual_zero):
    out.mkdir(parents=True, exist_ok=True)
    for mode in RATES:
        case = run_case(mode, lags)
        write_lines(out / f"coef_{mode}.hex", table_lines(case.table))
        write_case(case, out / f"loop_{mode}")
        case = strong_case(mode, lags)
        write_case(case, out / f"strong_{mode}", strong_info_lines(case))
        if residual_zero:
            case = zero_case(mode, lags)
            write_case(case, out / f"zero_{mode}", zero_info_lines(case))
    case = weak_case("a", lags)
    write_case(case, out / "weak_a", weak_info_lines(case))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=PRODUCTS, action="append",
                        help="write this product's cases only (default: every product)")
    arguments = parser.parse_args()

    for name in arguments.product or PRODUCTS:
        write_product(*PRODUCTS[name])


if __name__ == "__main__":
    main()
