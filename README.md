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

**Signed off: release 1.4**, release 1.3 unchanged with the twelve-lag
derivative beside it. Its release run, `make signoff
SIGNOFF_FLAGS=--release` at `df47459` on an empty build folder, ran on 25
December 2026 from 17:44 to 19:04 UTC (80 minutes) and gave SIGNOFF PASS for
`dtc_antenna` (31 checks), `cresco_dtc` (release 1.2's top, from which the
ECO starts, 32), `cresco_dtc_eco` (release 1.3's top, 32),
`dtc_antenna_lags12` (30) and `cresco_dtc_lags12` (31). Every project
script passed on both products, and `make check-release-1.3` found release
1.3 byte for byte as released. Report excerpts are in
`runs/signoff_LEVEL.txt`; the derivative's rows of `runs/signoff.csv` come
from runs with `--record` at `afbf298` on the same layouts. Metal density
is not checked.

Open:

- `signoff/pending`: the residual window of leaving a sample clock that
  restarts just after the switch clears its enable (plan, *Residual
  window*), which logic cannot close; the integration notes give the rule.
- The derivative: 25 tracks of global-route overflow at the top before a
  clean detailed route; the lane reset's untimed path of 6.43 ns (slow) to
  the partitions (integration notes); forks of release 1.3's RTL,
  constraints and flow scripts, kept until the base is laid out again and
  listed file by file with what differs in the release notes (*Forks of
  release 1.3's files*).

The release notes (`doc/release_notes.rst`) hold every release's changes,
runs and verdicts, power and area tables, cell census and rebuild targets.

## Release 1.3

Figures from release 1.3's release run at `99865ea`; its partition is
release 1.2's.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles, delays 0 to 4 and 255, fractions 0 and 63/64 | bench `+test=latency` |
| loop capture and convergence | +-LAGS/2 = +-5 samples, both modes | captured, within 3/64 sample of the model's target (bit-exact with the model) | bench `+test=loop_a`, `+test=loop_b`; `python3 model/check_loop.py` |
| complete integrations in the dump store | at least 10 | 11 (LAGS = 10), ten read back and compared | bench `+test=loop_a`, `+test=loop_b` |
| lane-clock pulse over 200 rate changes | none under 3.5 ns | RTL: none (assertions at the switch and every partition pin); routed netlists, zero-delay: 3.571 ns at the switch and every `lane_clk` pin; with the timer's SDF: 3.551 ns at the switch and 3.562 ns at the `lane_clk` pins (slow), 3.563 and 3.558 ns (fast) | bench `+test=rate_change`; `make eco-checks` (`rate-change-netlist`, `rate-change-sdf`) |
| power on the bench's workload | release 1.3's goal: at most 107.0 mW the chip (release 1.2: 25.0 mW a partition, 114.0 mW the chip) | 23.96 mW a partition, 106.04 mW the chip | sign-off runs |
| cell area | release 1.3's goal: at most 481,000 um2 the top (release 1.2: 326,000 um2 a partition, 480,000 um2 the top) | 325,013 um2 and 478,887 um2 | sign-off runs |
| tie cells | release 1.2's target: at most one for every four tied inputs | partition 356 for 2,731 (7.67 each), top 774 for 5,746 (7.42) | routed DEFs |
| cells, all levels | about 79,000 | 74,378 synthesized (4 x 15,546 + 12,194); 90,053 routed with tree, buffers, repair and the 102 spare gates and flops (4 x 18,078 + 17,741) | release run |
| timing at sign-off, setup (slow) / hold (fast) | met; release 1.3: top hold at least +0.037 ns | partition +0.174 ns / +0.057 ns, top +0.699 ns / +0.043 ns | sign-off runs |
| flat timing, both levels | setup and hold met, release 1.3 no worse than release 1.2 | func_a +0.095 ns / +0.049 ns, func_b +1.881 / +0.049, shift +5.444 / +0.049 | `make eco-checks` (`flat-timing`) |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low; release 1.3: slack at least +0.026 ns | slack +0.027 ns flat (func_a, slow), +0.045 (fast); each level alone passes at sign-off | `make eco-checks` (`flat-timing`), sign-off runs |
| lane-clock insertion from either port | at most 5.1 ns | 2.73 ns (slow), 1.68 (typical), 1.11 (fast) | `make eco-checks` (`clock-measures`) |
| skew across partitions and top | at most 0.6 ns; release 1.3: 0.40 ns | 0.349 ns (slow), 0.202 (typical), 0.138 (fast) | `make eco-checks` (`clock-measures`) |
| mode matching at the ADC port registers | at most 150 ps; release 1.3: 10 ps | 1 ps (slow), 0 (typical), 1 (fast) | `make eco-checks` (`clock-measures`) |
| duty-cycle distortion, slow | under 60 ps; release 1.3: 45 ps | 32 ps (func_a), 32 (func_b); 31 ps for the partition alone from its sign-off driver | `make eco-checks` (`clock-measures`) |
| outline, top channels, partition utilization | 1.5:1, 200 x 200 um keep-out, channels at most 30 um, 53 +- 2% | 2,780.16 x 1,853.44 um (1.500:1), keep-out empty on every layer, channels 29.76 um between columns and 29.82 um between rows, as in release 1.1; floorplan check passes 94,086 checks (partition 2,994); partition 51.7% routed, in release 1.1's outline | `make check-floorplan-final-cresco_dtc`, sign-off run |
| scan chains | at most 600 flops | partition 469, top 547; the flush passes through all 35 chains of the routed netlists | `make scan-flush-dtc_antenna`, `make scan-flush-cresco_dtc` |
| test-mode exit with `clk_hk` running (review U2) | both gates never on, no pulse under 3.5 ns, settled within 32 `clk_hk` cycles | RTL: 48 exits pass; timed netlists: 1,564 exits a corner pass (3.551 ns slow, 3.558 ns fast) | `make test-exit-rtl`, `make test-exit-sdf` |
| pause of the selected sample clock (review U3) | no pulse under 3.5 ns, no timing check at the gate latch | passes at slow and fast (shortest phase 3.551 ns slow) | `make clock-pause-selected` |
| lane reset in a `CORR_SHIFT` write (review V2) | `CORR_SHIFT` keeps the old or the written value, the written one after the release, the next dump right | passes at slow (660 points) and fast (510); the gate latch's checks fire in 8 and 3 points inside its window, as the case requires | `make reset-timed` |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations in a 70-ps window (slow), 20 to 30 ps (fast), 113 to 220 ps and 30 to 52 ps after the clear; listed in `signoff/pending` | `make eco-pause-leave`, `make clock-pause-leave` |
| no control output unknown after reset | four-state run | passes on the RTL and both levels' routed netlists | `make xcheck` |
| final netlists equal to the RTL | full proof | the project's equivalence job proves both final netlists (partition 7 s, top 5 s); the sign-off command's rtl check leaves 139 of the partition's 8,931 compare points (the FIR products) to 64 random runs of 20,000 cycles | `make equivalence-final-LEVEL`, sign-off runs |
| static IR drop | 2.0% partition, 1.0% top | partition 0.04%, top 0.08% (ideal supplies on each level's own supply pins) | sign-off runs |
| coverage | 90% of lines and branches | partition 99.4% / 99.2%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20 (both tops); every survivor is argued in `tb/README.rst` | sign-off runs |

## Twelve-lag derivative

Laid out anew at both levels (plan, *Twelve-lag derivative (release
1.4)*; review rows D1 to D5), with the same limits. Figures from the
release run at `df47459`, by the sign-off runs and
`make signoff-scripts-lags12`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles | bench `+test=latency` |
| loop capture and convergence | +-6 samples, both modes | captured from +6 and -6 in both modes, delay error 2.2/64 sample; residual 0 held at 0 in every lane | bench `+test=loop_a`, `+test=loop_b`; `make model` |
| complete integrations in the dump store | at least 10 | 20 (21 slots of 24 words), read back past the ring's wrap | bench `+test=registers` |
| dump store on the 1P 256x64 (review D1) | setup met in func_a at slow, no exception | partition setup +0.250 ns at sign-off; both halves of a row read between their two writes | sign-off, bench `+test=registers` |
| `ID` and `CONFIG` (review D5) | own `ID`, `LAGS` readable | `0x44544302`, `CONFIG` = 12 | bench |
| lane-clock pulse over 200 rate changes | none under 3.5 ns | RTL: none (assertions); netlists, zero delay: 3.571 ns; with the timer's SDF: 3.552 ns at the switch and 3.532 ns at the `lane_clk` pins (slow), 3.550 ns (fast) | `make rate-change-rtl`, `rate-change-netlist`, `rate-change-sdf` (derivative list) |
| timing at sign-off, setup (slow) / hold (fast) | met | partition +0.250 ns / +0.046 ns, top +0.314 ns / +0.069 ns | sign-off runs |
| flat timing, both levels | setup and hold met | func_a +0.171 ns / +0.040 ns, func_b +1.957 / +0.040, shift +5.784 / +0.040 | `make flat-timing` (derivative list) |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low | slack +0.024 ns flat (func_a, slow), +0.042 (fast) | `make flat-timing` |
| lane-clock insertion from either port | at most 5.1 ns | 2.93 ns (slow), 1.80 (typical), 1.18 (fast) | `make clock-measures` (derivative list) |
| skew across partitions and top | at most 0.6 ns | 0.333 ns (slow), 0.193 (typical), 0.118 (fast) | `make clock-measures` |
| mode matching at the ADC port registers | at most 150 ps | 13 ps (slow), 7 (typical), 5 (fast) | `make clock-measures` |
| duty-cycle distortion, slow | under 60 ps | 46 ps (both modes); 56 ps for the partition alone | `make clock-measures` |
| outline, partition utilization | 1.5:1, 200 x 200 um keep-out, 53 +- 2% | 2,961.60 x 1,974.40 um (1.500:1), keep-out empty on every layer; the `die_area_um2` goals hold (1,074,880 and 5,847,384 um2); partition 52.5% routed (1,436.16 x 748.44 um) | floorplan check, sign-off `goals`, sign-off run |
| scan chains | at most 600 flops (plan: 560) | partition 6 chains of 526 or 527, top 36 chains of at most 544; the flush passes through all of them | `make signoff-scripts-lags12` (`scan-flush`) |
| test-mode exit, selected-clock pause, lane reset in a `CORR_SHIFT` write | as release 1.3 | pass at slow and fast | `make test-exit-sdf`, `clock-pause-selected`, `reset-timed` (derivative list) |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations 142 to 203 ps after the clear (slow, 70 ps wide), 29 to 50 ps (fast, 30 ps wide); listed in `signoff/pending` | `make signoff-scripts-lags12` (`clock-pause-leave`) |
| no control output unknown after reset | four-state run | passes on the RTL and both routed netlists | `make xcheck` (derivative list) |
| final netlists equal to the RTL | full proof | both proved | `make equivalence-final-LEVEL` |
| static IR drop | 2.0% partition, 1.0% top | 0.043% and 0.073% (ideal supplies on each level's own supply pins) | sign-off runs |
| power on the bench's workload | (none) | 26.25 mW a partition, 115.66 mW the chip (typical) | sign-off runs |
| cells and flops | plan: 17,700 cells a partition, 12,800 the top, synthesized; 3,150 and 6,100 flops | 17,436 and 13,105 synthesized (82,849 for the chip); 20,303 and 19,149 routed (100,361); flops 3,159 and 6,166 | sign-off runs, `make cell-census`, first synthesis |
| coverage | 90% of lines and branches | partition 99.5% / 99.3%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20; the survivors are release 1.3's, argued in `tb/README.rst` | sign-off runs |

## Running it

The test command is `make ci`, which `.ci/run` calls: both products'
reference cases, the sign-off command's lock, design, bench, mutant,
coverage and early checks at all four levels, and both partitions through
global placement with their equivalence and floorplan checks. On a clean
clone with an empty home it passed at `4b502ef` in 18 minutes (1,094 s).

`make signoff` builds both products to GDS with release 1.3's clock ECO,
runs the sign-off command on the five configurations and then the
project's own checks (`SIGNOFF_FLAGS=--release` for a release run). `make
handoff` then writes GDS, LEF, timing models, netlists, SPEF and SDC into
`build/handoff/` (release 1.3) and `build/handoff_lags12/`, with a
`MANIFEST` (integration notes, *Hand-off views*). The verification notes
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
| `eco/` | the clock ECO of release 1.3 on release 1.2's routed top, and its make rules |
| `tools/` | everything that names the team's own tools |
