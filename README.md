# CRESCO-DTC

CRESCO-DTC is the correlation-calibrated delay tracker of a radio-telescope
station digitizer, in IHP SG13G2 at a 140 MHz lane clock. It delays eight
antenna lanes by whole samples (0 to 255, in a two-port SRAM) and a
fraction of a sample (a six-tap FIR), correlates each lane in phase and in
quadrature against a reference lane, and every 4,096 samples steers each
delay with a proportional-integral loop, in mode A (140 MHz) or mode B
(112 MHz) on one layout. `cresco_dtc` correlates at ten lags (capture of
+-5 samples); its top holds five SRAMs and four identical hardened
partitions `dtc_antenna` of two lanes and two SRAMs each. The derivative
`cresco_dtc_lags12`, with four `dtc_antenna_lags12`, correlates at twelve
lags (+-6 samples) with a 512-word dump store.

<img src="doc/images/cresco_dtc_routed.png" alt="cresco_dtc, routed" width="450">

## Status

**Signed off: release 1.5**, both products laid out again: `cresco_dtc`
and the twelve-lag derivative `cresco_dtc_lags12`, each at both levels,
from RTL whose `ACTIVE0`/`ACTIVE1` take the integer delay with the
fraction and whose lane-clock pulse check passes an entry into test mode.
Its release run, `make signoff SIGNOFF_FLAGS=--release` at `3064073` on an
empty build folder, ran on 26 December 2026 from 12:52 to 14:19 UTC (87
minutes) and gave SIGNOFF PASS for `dtc_antenna` (31 checks), `cresco_dtc`
(32), `dtc_antenna_lags12` (30) and `cresco_dtc_lags12` (31); every
project script passed on both products, and `make handoff` then built both
products' views. Report excerpts are in `runs/signoff_LEVEL.txt`, and
`runs/signoff.csv` comes from runs with `--record` at `afa644d` on the same
layouts.
Metal density is not checked.

Release 1.3's clock ECO of the top (`eco/`, `signoff/cresco_dtc_eco.toml`)
and the checks that held releases 1.2 and 1.3 byte for byte are outside
the build: the base's top now builds its lane-clock tree in the flow. They
run at commit `2300382`, the last before release 1.5 (release notes,
*Building an earlier release*). Release 1.2's cell-area goals are retired
(release notes, *Release 1.5*).

Open:

- `signoff/pending`: the residual window of leaving a sample clock that
  restarts just after the switch clears its enable (plan, *Residual
  window*), which logic cannot close; the integration notes give the rule.
- Both tops are routed from global routes with overflow (108 tracks on 102
  edges at the base's top, 65 on 61 at the derivative's) and end with no
  router violation.
- The lane reset's untimed assertion path to the partitions, 3.93 ns on
  the base and 3.83 ns on the derivative at the slow corner (integration
  notes).
- Design review rows F1 to F3: a cut lane-clock pulse at test-mode exit
  when a sample clock stopped before entry restarts during the test, the
  pulse check's arming at power-up, and the `ACTIVE` sweep's loose bound
  (`doc/design_review.rst`).
- The derivative's forks of the base's RTL, constraints and flow scripts,
  listed in the release notes (*Forks of release 1.3's files*, less the
  clock scripts that release 1.5 shares).

The release notes (`doc/release_notes.rst`) hold every release's changes,
runs and verdicts, power and area tables, cell census and rebuild targets.

## Release 1.5, base

Figures from the release run at `3064073` and the project's scripts on
its layouts.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles, delays 0 to 4 and 255, fractions 0 and 63/64 | bench `+test=latency` |
| loop capture and convergence | +-LAGS/2 = +-5 samples, both modes | captured, within 3/64 sample of the model's target (bit-exact with the model) | bench `+test=loop_a`, `+test=loop_b`; `python3 model/check_loop.py` |
| complete integrations in the dump store | at least 10 | 11 (LAGS = 10), ten read back and compared | bench `+test=loop_a`, `+test=loop_b` |
| `ACTIVE0`/`ACTIVE1` across a swap | the whole old or the whole new delay | 21 reads stepped across the swap, 2 of them in the seven edges between the two swaps, every one whole | bench `+test=registers`; `make bench-faults-active-clock` |
| entry into test mode with the clocks running | no assertion fails (plan, *Test clocks*) | 12 entries 0.5 to 3.0 ns after a rising edge, modes A and B, and the design runs on after the exit | bench `+test=test_exit`; `make bench-faults-active-clock` |
| lane-clock pulse over 200 rate changes | none under 3.5 ns | RTL: none (assertions at the switch and at the partitions' `lane_clk` pins); routed netlists, zero delay: 3.571 ns; with the timer's SDF: 3.551 ns at the switch and 3.562 ns at the `lane_clk` pins (slow), 3.563 and 3.565 ns (fast) | bench `+test=rate_change`; `make rate-change-netlist`, `rate-change-sdf` |
| timing at sign-off, setup (slow) / hold (fast) | met | partition +0.166 ns / +0.043 ns, top +0.246 ns / +0.040 ns | sign-off runs |
| flat timing, both levels | setup and hold met | func_a +0.075 ns / +0.058 ns, func_b +1.861 / +0.058, shift +5.733 / +0.058 | `make flat-timing` |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low | slack +0.036 ns flat (func_a, slow), +0.051 (fast) | `make flat-timing` |
| lane-clock insertion from either port | at most 5.1 ns | 2.64 ns (slow), 1.63 (typical), 1.08 (fast) | `make clock-measures` |
| skew across partitions and top, every sink | at most 0.6 ns | 0.447 ns (slow), 0.267 (typical), 0.169 (fast), registers and RAM clock pins, in func_a, func_b and shift; register to register the same, since no RAM pin comes first | `make clock-measures` |
| mode matching at the ADC port registers | at most 150 ps | 2 ps (slow), 1 (typical), 0 (fast) | `make clock-measures` |
| duty-cycle distortion, slow | under 60 ps | 29 ps (func_a), 31 (func_b); 30 ps for the partition alone from its sign-off driver | `make clock-measures` |
| outline, top channels, partition utilization | 1.5:1, 200 x 200 um keep-out, channels at most 30 um, 53 +- 2% | 2,780.16 x 1,853.44 um (1.500:1), keep-out empty on every layer, channels 29.76 and 29.82 um, release 1.1's outline and pins (sign-off `frozen`); floorplan check passes 94,341 checks (partition 3,010); partition 51.9% routed | `make check-floorplan-final-LEVEL`, sign-off runs |
| scan chains | at most 600 flops | partition 471 or 472, top 547; the flush passes through all 35 chains of the routed netlists | `make scan-flush-dtc_antenna`, `make scan-flush-cresco_dtc` |
| test-mode exit with `clk_hk` running (review U2) | both gates never on, no pulse under 3.5 ns, settled within 32 `clk_hk` cycles | RTL: 48 exits pass; timed netlists: 1,564 exits a corner pass (shortest phase 3.551 ns slow, 3.563 ns fast, at the switch) | `make test-exit-rtl`, `make test-exit-sdf` |
| pause of the selected sample clock (review U3) | no pulse under 3.5 ns, no timing check at the gate latch | passes at slow and fast (shortest phase 3.551 ns at the switch, slow) | `make clock-pause-selected` |
| lane reset in a `CORR_SHIFT` write (review V2) | `CORR_SHIFT` keeps the old or the written value, the written one after the release, the next dump right | passes at slow (660 points) and fast (480); the gate latch's checks fire in 8 and 2 points inside its window, as the case requires | `make reset-timed` |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations when the restart's first edge comes 119 to 182 ps after the clear (slow, 60 ps wide each way), 29 to 49 ps (fast); listed in `signoff/pending` | `make clock-pause-leave` |
| no control output unknown after reset | four-state run | passes on the RTL and both levels' routed netlists | `make xcheck` |
| final netlists equal to the RTL | full proof | both proved | `make equivalence-final-LEVEL` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.043%, top 0.082% (ideal supplies on each level's own supply pins) | sign-off runs |
| power on the bench's workload | release 1.2's goals: at most 25.0 mW a partition, 114.0 mW the chip | 23.82 mW a partition, 105.84 mW the chip (typical) | sign-off runs |
| cell area | (release 1.2's goals retired) | 326,875 um2 a partition, 481,228 um2 the top | sign-off runs |
| cells, all levels | about 79,000 | 74,396 synthesized (4 x 15,560 + 12,156); 90,907 routed with tree, buffers, repair and the spare cells (4 x 18,210 + 18,067) | sign-off runs, `make cell-census` |
| coverage | 90% of lines and branches | partition 99.4% / 99.2%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20; every survivor is argued in `tb/README.rst` | sign-off runs |

## Release 1.5, twelve-lag derivative

`cresco_dtc_lags12` with four `dtc_antenna_lags12` (plan, *Twelve-lag
derivative (release 1.4)*; review rows D1 to D5), with the same limits and
its outline frozen at release 1.4. Figures from the same release run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles | bench `+test=latency` |
| loop capture and convergence | +-6 samples, both modes | captured from +6 and -6 in both modes, delay error 2.2/64 sample; residual 0 held at 0 in every lane | bench `+test=loop_a`, `+test=loop_b`; `make model` |
| complete integrations in the dump store | at least 10 | 20 (21 slots of 24 words), read back past the ring's wrap | bench `+test=registers` |
| dump store on the 1P 256x64 (review D1) | setup met in func_a at slow, no exception | partition setup +0.291 ns at sign-off; both halves of a row read between their two writes | sign-off, bench `+test=registers` |
| `ID` and `CONFIG` (review D5) | own `ID`, `LAGS` readable | `0x44544302`, `CONFIG` = 12 | bench |
| `ACTIVE0`/`ACTIVE1` across a swap, entry into test mode | as the base | 21 reads, 4 in the window, every one whole; 12 entries pass | bench `+test=registers`, `+test=test_exit` |
| lane-clock pulse over 200 rate changes | none under 3.5 ns | RTL: none (assertions); netlists, zero delay: 3.571 ns; with the timer's SDF: 3.553 ns at the switch and 3.550 ns at the `lane_clk` pins (slow), 3.564 and 3.560 ns (fast) | `make rate-change-rtl`, `rate-change-netlist`, `rate-change-sdf` (derivative list) |
| timing at sign-off, setup (slow) / hold (fast) | met | partition +0.291 ns / +0.024 ns, top +0.528 ns / +0.074 ns | sign-off runs |
| flat timing, both levels | setup and hold met | func_a +0.223 ns / +0.035 ns, func_b +2.009 / +0.035, shift +5.924 / +0.035 | `make flat-timing` (derivative list) |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low | slack +0.023 ns flat (func_a, slow), +0.047 (fast) | `make flat-timing` |
| lane-clock insertion from either port | at most 5.1 ns | 2.70 ns (slow), 1.67 (typical), 1.11 (fast) | `make clock-measures` (derivative list) |
| skew across partitions and top, every sink | at most 0.6 ns | 0.531 ns (slow), 0.316 (typical), 0.197 (fast), set by the partitions' RAM clock pins, which the partition clocks up to 0.23 ns before its first register; register to register 0.299, 0.175 and 0.105 ns | `make clock-measures` |
| mode matching at the ADC port registers | at most 150 ps | 12 ps (slow), 7 (typical), 4 (fast) | `make clock-measures` |
| duty-cycle distortion, slow | under 60 ps | 48 ps (func_a), 47 (func_b); 35 ps for the partition alone | `make clock-measures` |
| outline, partition utilization | 1.5:1, 200 x 200 um keep-out, 53 +- 2% | 2,961.60 x 1,974.40 um (1.500:1), keep-out empty on every layer; the `die_area_um2` goals hold (1,074,880 and 5,847,384 um2); partition 52.6% routed (1,436.16 x 748.44 um) | floorplan check, sign-off `goals`, sign-off runs |
| scan chains | at most 600 flops (plan: 560) | partition 6 chains of 529 or 530, top 36 chains of at most 544; the flush passes through all of them | `make signoff-scripts-lags12` (`scan-flush`) |
| test-mode exit, selected-clock pause, lane reset in a `CORR_SHIFT` write | as the base | pass at slow and fast (test-mode exits: 1,564 a corner, shortest phase 3.550 ns at the `lane_clk` pins, slow; lane reset: 660 and 480 points) | `make test-exit-sdf`, `clock-pause-selected`, `reset-timed` (derivative list) |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations 106 to 166 ps after the clear (slow, 60 and 70 ps wide), 27 to 47 ps (fast); listed in `signoff/pending` | `make signoff-scripts-lags12 SIGNOFF_SCRIPTS_LAGS12=clock-pause-leave` |
| no control output unknown after reset | four-state run | passes on the RTL and both routed netlists | `make xcheck` (derivative list) |
| final netlists equal to the RTL | full proof | both proved | `make equivalence-final-LEVEL` |
| static IR drop | 2.0% partition, 1.0% top | 0.037% and 0.085% (ideal supplies on each level's own supply pins) | sign-off runs |
| power on the bench's workload | (none) | 26.32 mW a partition, 115.84 mW the chip (typical) | sign-off runs |
| cells and flops | plan: 17,700 cells a partition, 12,800 the top, synthesized; 3,150 and 6,100 flops | 17,447 and 12,639 synthesized (82,427 for the chip); 20,398 and 18,771 routed (100,363); flops 3,175 and 6,166 | sign-off runs, `make cell-census` |
| coverage | 90% of lines and branches | partition 99.4% / 99.3%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20; the survivors are the base's, argued in `tb/README.rst` | sign-off runs |

## Running it

The test command is `make ci`, which `.ci/run` calls: both products'
reference cases, the sign-off command's lock, design, bench, mutant,
coverage and early checks at all four levels, and both partitions through
global placement with their equivalence and floorplan checks. On a clean
clone with an empty home it passed at `1081cac` in 19 minutes (1,137 s).

`make signoff` builds both products to GDS, runs the sign-off command on
the four configurations and then the project's own checks
(`SIGNOFF_FLAGS=--release` for a release run). `make handoff` then writes
GDS, LEF, timing models, netlists, SPEF and SDC into `build/handoff/` (the
base) and `build/handoff_lags12/`, with a `MANIFEST` (integration notes,
*Hand-off views*). The verification notes
list the targets of single steps and checks. `build/` holds every result:
make it a link to a scratch folder first (`.ci/run` makes a plain folder).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the `ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the team's
synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/`, `tb/` | SystemVerilog RTL, one module per file, and the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | cases generated by the model (`tests/cases/`), benches of the project's own checks and their bad inputs |
| `constraints/` | SDC for `func_a`, `func_b` and `shift` at both levels, and the flow's SDC |
| `flow/` | flow settings and hook scripts for each level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions, the specification's limits, open items (`signoff/pending`) |
| `doc/` | the plan (specification), interface, review table, constraints, verification and integration notes, release notes, layout pictures of every level |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the clock ECO of release 1.3 on release 1.2's routed top and its make rules, outside the build (they run at commit `2300382`) |
| `tools/` | everything that names the team's own tools |
