# CRESCO-DTC

CRESCO-DTC is the correlation-calibrated delay tracker of a radio-telescope
station digitizer, in IHP SG13G2 at a 140 MHz lane clock. It delays each of
eight antenna lanes by a whole number of samples (0 to 255, in a two-port
SRAM) and a fraction of a sample (a six-tap FIR), correlates every lane
in phase and in quadrature against a reference lane at ten lags, and once a
frame of 4,096 samples steers each delay with a proportional-integral loop
on the correlation envelope. It runs in two modes, with a 140 MHz or a
112 MHz sample clock, on one layout. The top `cresco_dtc` holds four
identical hardened partitions `dtc_antenna` (two lanes each) and five SRAMs;
each partition holds two.

![Top level, routed](doc/images/cresco_dtc_routed.png)

The routed partition is in `doc/images/dtc_antenna_routed.png`.

## Status

**Signed off, release 1.1.** Release 1.1 changes the lane clock's switch
as a functional ECO on release 1.0's routed top: leaving `test_mode` with
`clk_hk` running and the resets released, and a pause of the selected
sample clock, are now safe in the switch's own logic (design review rows
U2 to U8), with no rule of the chip left for them. One uninterrupted
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
`8563fd5`, placed beside the locked limits, built release 1.0 from its own
commit, the partition by its own flow (byte for byte release 1.0's layout
again) and the top by the ECO, and gave SIGNOFF PASS at both levels
(`dtc_antenna` with 30 checks, `cresco_dtc` with 32, the top's `[frozen]`
table on release 1.0, the lock, the goals and the recorded figures
included) and passed every project script, in 5,394 s. `make handoff`
then built the views. Excerpts are in `runs/signoff_dtc_antenna.txt` and
`runs/signoff_cresco_dtc.txt`. The figures below are this run's (the release
1.1 run). Its final DEFs and netlists are byte for byte those of the
earlier clean builds at `fbbd92d` and `0853306`, and its figures equal
theirs.

One item is open, in `signoff/pending`: the window that logic cannot close
when the switch leaves a sample clock that has been absent for the
presence window and restarts just as its enable is cleared (plan,
*Residual window*). The timed runs bound it at 70 ps (slow) and 20 to 30 ps
(fast), once for each such leave, and the integration notes give the
figures.

IR drop at both levels is judged with ideal supplies on each level's own
supply pins, and metal density is not checked.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles, delays 0 to 4 and 255, fractions 0 and 63/64 | bench `+test=latency` |
| loop capture and convergence | +-LAGS/2 = +-5 samples, both modes | captured, within 3/64 sample of the model's target (bit-exact with the model) | bench `+test=loop_a`, `+test=loop_b`; `python3 model/check_loop.py` |
| complete integrations in the dump store | at least 10 | 11 (LAGS = 10), ten read back and compared | bench `+test=loop_a`, `+test=loop_b` |
| lane-clock pulse over 200 rate changes, RTL | none under 3.5 ns | none (assertions at the switch and every partition pin) | bench `+test=rate_change` |
| same on the routed netlists | none under 3.5 ns | zero-delay: 3.571 ns at the switch and every `lane_clk` pin; with the timer's SDF: 3.549 ns at the switch and at the `lane_clk` pins (slow), 3.559 ns (fast) | `make rate-change-netlist`, `make rate-change-sdf` |
| cells, all levels | about 79,000 | 75,904 synthesized (4 x 15,909 + 12,268); 92,806 routed with tree, buffers, repair and 132 spare cells (4 x 18,476 + 18,902) | release 1.1 run |
| partition utilization | 53 +- 2% | 52.8% routed | route-13 |
| partition timing, slow / fast | setup and hold met | +0.730 ns / +0.058 ns at sign-off | route-13, `runs/signoff_dtc_antenna.txt` |
| top timing, slow / fast | setup and hold met | +0.723 ns / +0.090 ns at sign-off | release 1.1 run |
| flat timing, both levels | setup and hold met | func_a +0.596 ns / +0.063 ns, func_b +2.382 / +0.063, shift +5.523 / +0.063 | `make flat-timing` |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low | slack +0.031 ns flat (func_a, slow), +0.047 (fast); partition alone +0.014 (slow); top's own pins pass at sign-off | `make flat-timing`, sign-off runs |
| lane-clock insertion from either port | at most 5.1 ns | 2.59 ns (slow), 1.59 (typical), 1.04 (fast) | `make clock-measures` |
| skew across partitions and top | at most 0.6 ns | 0.214 ns (slow), 0.117 (typical), 0.074 (fast) | `make clock-measures` |
| mode matching at the ADC port registers | at most 150 ps | 4 ps (slow), 3 (typical), 2 (fast) | `make clock-measures` |
| duty-cycle distortion, slow | under 60 ps | 40 ps (func_a), 39 (func_b); 58 ps for the partition alone from its sign-off driver | `make clock-measures` |
| outline | 1.5:1, 200 x 200 um keep-out | 2,780.16 x 1,853.44 um (1.500:1), keep-out empty on every layer; floorplan check passes 94,354 checks (partition 2,994) | `make check-floorplan-final-cresco_dtc` |
| top channels | at most 30 um | 29.76 um between columns, 29.82 um between rows; only port registers, the reference filter, the clock switch's registers and buffers stand in them | route-15 |
| scan chains | at most 600 flops | partition 469, top 547; the flush passes through all 35 chains of the routed netlists | `make scan-flush-dtc_antenna`, `make scan-flush-cresco_dtc` |
| test-mode exit with `clk_hk` running (review U2) | both gates never on, no pulse under 3.5 ns, settled within 32 `clk_hk` cycles | RTL: 48 exits pass; timed netlists: 1,564 exits a corner pass (3.549 ns slow, 3.559 ns fast, settled within 31 cycles); release 1.0 failed 874 and 714 | `make test-exit-rtl`, `make test-exit-sdf` |
| pause of the selected sample clock (review U3) | no pulse under 3.5 ns, no timing check at the gate latch | passes at slow and fast, 324 pauses each side; release 1.0 had latch setup violations in a 64-ps window | `make clock-pause-selected` |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations in a 70-ps window (slow), 20 to 30 ps (fast); listed in `signoff/pending` | `make clock-pause-leave` |
| no control output unknown after reset | four-state run | passes on the RTL and both levels' routed netlists | `make xcheck` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.04%, top 0.08% (ideal supplies on the TopMetal2 pins) | sign-off runs |
| coverage | 90% of lines and branches | partition 99.4% / 99.2%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 20 of 20, top 28 of 30 and 17 of 20; every survivor changes nothing a port or register shows in mode A or B (argued in `tb/README.rst`) | sign-off runs |

### Cells by cause

From the release 1.1 layouts (`make cell-census`, fill cells left out),
against the plan's first estimates of 17,000 cells a partition and 11,000
at the top:

| class | partition `dtc_antenna` | top `cresco_dtc` |
| --- | ---: | ---: |
| logic | 12,612 | 6,205 |
| flops | 2,811 | 5,666 |
| clock gates | 25 | 46 |
| clock switch and test muxes | 0 | 11 |
| clock tree | 479 | 1,001 |
| port buffers | 130 | 310 |
| setup repair | 1,386 | 1,064 |
| hold repair | 140 | 492 |
| electrical repair | 156 | 1,881 |
| antenna diodes | 13 | 545 |
| tie cells | 724 | 1,681 |
| total | 18,476 | 18,902 |
| estimate | 17,000 | 11,000 |

The top's 5,666 flops include the four dump receivers' 2,560 (plan, *Scan
and clock gating*) and the twelve spare flops, and every flop without a reset
takes a tie cell on its reset pin, since every flop of the kit has one. The
top's count includes the 132 spare cells of release 1.1, which the census
counts by their kind. The four partitions and the top come to 92,806
routed cells, and 75,904 synthesized, against about 79,000.

## Releases

| item | release 1.1 | release 1.0 |
| --- | --- | --- |
| commit | `8563fd5` (its layouts byte for byte those of `fbbd92d`) | `cbad00f` |
| what changed | the clock switch's sequencer, test-mode hold and clears (review rows U2 to U8), as a functional ECO on release 1.0's routed top, and 132 spare cells; the partition unchanged | first release |
| run | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, on a clean checkout beside the locked limits | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, on a clean checkout beside the locked limits |
| `dtc_antenna` | SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not applicable); layout equal to release 1.0's | SIGNOFF PASS, 30 checks |
| `cresco_dtc` | SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen on release 1.0: 227 cells added, 41 removed, 0 moved, 313 nets rerouted | SIGNOFF PASS, 31 checks |
| project scripts | all passed, with the test-mode exit and selected-clock pause runs | all passed |
| open items | the residual window of leaving a restarting clock, in `signoff/pending` | none in `signoff/pending`; U2 and U3 were weaknesses without a test |

`make release-1.0` rebuilds release 1.0 from its commit in a work tree of
its own under `build/release_1_0/`, with its own flow; release 1.1's top
starts from that database. The run record *Functional ECO of the clock
switch (release 1.1)* gives the patch and its figures.

## Running it

The test command is `make ci` (what `.ci/run` calls). It regenerates the
reference cases and checks them against the committed ones, runs the
sign-off command's lock, design, bench, mutant and coverage checks at both
levels (coverage since RTL freeze), takes the partition through global placement with its placed-design, equivalence and
floorplan checks, and runs the early sign-off checks.

Other targets:

- `make cases`, `make model`: the reference model's cases and loop study.
- `make place-dtc_antenna`, `make place-cresco_dtc`: the flow through
  global placement; `make picture-LEVEL` draws it.
- `make equivalence-LEVEL`, `make check-floorplan-LEVEL`, `make early-LEVEL`.
- `make function-LEVEL`: the sign-off command's lock, design, bench,
  mutant and coverage checks.
- `make final-dtc_antenna`, then `make abstract-dtc_antenna` and
  `make final-cresco_dtc`: the flow to GDS, the partition's views for the
  top in between.
- `make release-1.1`: release 1.1 from its commit `75755e3` in a work tree of
  its own under `build/release_1_1/`, with its own flow (its top builds
  release 1.0 in a nested work tree and applies the functional ECO of the
  clock switch). Its final DEFs are the starts of both levels' `[frozen]`
  tables. `make check-release-1.1` compares its final DEFs, netlists and GDS
  (dates aside) with the release 1.1 run's digests in
  `runs/release_1_1_layouts.txt`, and `make release-pins` writes the pins
  that release 1.2 keeps (`flow/LEVEL/release_pins.txt`) from its DEFs.
  `make release-1.0` still builds release 1.0 alone.
- `make equivalence-LEVEL`, `make equivalence-final-LEVEL`: the equivalence
  job on the placed and on the final netlist against the RTL, passing only
  on a full proof (`make test-equivalence-final` is its bad input).
- `make power-breakdown`: power by class and flops by unit from each level's
  sign-off power table (`scripts/power_breakdown.py`), with
  `make power-breakdown-faults` on its bad inputs.
- `make test-exit-rtl`, `make test-exit-sdf`: leaving test mode with every
  clock running, on the RTL and on the timed netlists; `make
  clock-pause-selected`, `make clock-pause-leave`: sample-clock pauses on
  the timed netlists; `make test-exit-faults`, `make clock-pause-faults`:
  their bad inputs.
- `make signoff`: both levels from the checkout to GDS, the sign-off command
  on each, then the project's own checks on the final layouts and netlists
  (`make signoff-scripts`). `SIGNOFF_FLAGS=--record` renews
  `runs/signoff.csv` after a change that moves the main figures.
- `make xcheck`, `make scan-flush-LEVEL`, `make clock-measures`,
  `make flat-timing`, `make rate-change-netlist`,
  `make check-floorplan-final-LEVEL`: the project's own checks, and
  `make test-clock-measures-LEVEL`, `make test-flat-timing`,
  `make xcheck-faults`, `make scan-flush-faults-dtc_antenna`,
  `make rate-change-faults`, `make rate-change-sdf-faults`,
  `make test-flow-checks-cresco_dtc`: the same checks on their bad inputs
  (the verification note).
- `make rate-change-sdf`: the 200 rate changes on the routed netlists with
  the timer's delays at the slow and fast corners.
- `make handoff`, after `make signoff`: the hand-off views of the top and
  the partition in `build/handoff/`, with `build/handoff/MANIFEST` (sizes
  and SHA-256 digests): GDS with the SRAMs and partitions merged, LEF
  abstracts with the keep-out free, timing models of each mode (func_a,
  func_b, shift) at slow, typical and fast, netlists (logic only, for
  simulation with the antenna diodes, and with supplies as LVS reads them),
  SPEF at each corner, and standalone SDC for the three modes. The
  integration notes describe them.
- `make eco-LEVEL`: the ECO stage on the routed database, which
  `make final-LEVEL` runs too. It passes the database on unchanged when no
  limit is broken.

`build/` holds every result. Make it a link to a scratch folder before the
first run; `.ci/run` makes a plain folder when none is there.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the `ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the team's
synthesis, layout, simulation and equivalence tools, which the tool notes in `tools/`
name with their versions and steps.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by the model, and bad inputs for the project's own checks |
| `constraints/` | SDC for `func_a`, `func_b` and `shift` at both levels, and the flow's SDC |
| `flow/` | flow settings and hook scripts for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items (`signoff/pending`) |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan (specification), interface, review table, constraints and integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the team's own tools |
