import os

# One thread for the numerical library, set before it loads, so that runs
# share the machine and give the same bits every time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
from dataclasses import dataclass
from pathlib import Path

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

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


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

    def delay_error(self, k):
        return [delay - target for delay, target in zip(self.results[k].lane_delay, targets(self.lags))]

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
    return Case(mode, lags, frames, table, case_registers, channels, block.run(frames))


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


def table_lines(table):
    return [f"{word:016x}" for word in table]


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stim.hex", stimulus_lines(case.channels))
    write_lines(folder / "setup.hex", [f"{address:04x}{data:08x}" for address, data in case.registers.writes()])
    write_lines(folder / "expect.hex", expect_lines(case))
    write_lines(folder / "dump.hex", dump_lines(case))
    write_lines(folder / "info.txt", info_lines(case))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lags", type=int, default=LAGS)
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for mode in RATES:
        case = run_case(mode, arguments.lags)
        write_lines(arguments.out / f"coef_{mode}.hex", table_lines(case.table))
        write_case(case, arguments.out / f"loop_{mode}")


if __name__ == "__main__":
    main()
