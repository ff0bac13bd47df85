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
each partition holds two. A derivative at twelve lags, `cresco_dtc_lags12`
with four `dtc_antenna_lags12`, captures +-6 samples with a 512-word dump
store in each partition, and builds from the same checkout.

![Top level, routed](doc/images/cresco_dtc_routed.png)

The routed partition is in `doc/images/dtc_antenna_routed.png`; the
derivative's routed levels in `doc/images/cresco_dtc_lags12_routed.png`
and `doc/images/dtc_antenna_lags12_routed.png`.

## Status

**Signed off: release 1.4**, which is release 1.3 unchanged and the
twelve-lag derivative beside it (releases 1.2 and 1.1 before them).

The release run, `make signoff SIGNOFF_FLAGS=--release` at commit
`df47459` on an empty build folder (80 minutes), gave SIGNOFF PASS for
`dtc_antenna` (31 checks), `cresco_dtc` (32), `cresco_dtc_eco` (32),
`dtc_antenna_lags12` (30) and `cresco_dtc_lags12` (31), with `lock`,
`goals`, `record` and, for the ECO, `frozen` passing, and every project
script passed on both products' layouts. `make check-release-1.3` found
release 1.3's synthesized netlists, final DEFs and netlists byte for byte
those of its release run (the GDS files but for the dates of their
records), so release 1.3 stands as released. The derivative's main figures
were recorded into `runs/signoff.csv` by whole runs with `--record` at
`afbf298` on the same layouts (run record *Twelve-lag derivative: sign-off
and the timed checks*). Its figures are in the table *Twelve-lag
derivative (release 1.4)* below; the rest of this section is release 1.3's.

Release 1.3 is a clock ECO of the top on release 1.2's routed database,
which leaves the partition and every other cell of the top where they
are. It takes back the lane clock's margins that release 1.2's area
recovery spent (design review rows W1 to W3, X1 to X7): five tree stages
of the top change size, the switch's `clk_b` register buffers stand at the
mirror images of the `clk_a` ones, and twelve delay cells give back the
hold that the changes took. Skew across partitions and top falls from
0.542 to 0.349 ns and mode matching at the ADC port registers from 53 to
1 ps, with distortion 32 ps, the narrowest pulse +0.027 ns and power and
area as in release 1.2 (run record *Clock ECO of the top (release 1.3)*).
`make` still builds release 1.2 from the checkout, byte for byte as its
release run did (`make check-release-1.2`), and the ECO starts from it
(`eco/`, `make final-release-1.3`).

The release run, `make signoff SIGNOFF_FLAGS=--release` at commit
`99865ea` on a clean build folder, gave SIGNOFF PASS for the
partition (31 checks), release 1.2's top (32) and the release 1.3 top
`cresco_dtc_eco` (32), with `frozen` (on release 1.2's final DEF for the
ECO), `goals`, `record` and `lock` passing, and every project script passed
on both releases' layouts. The sign-off runs with `--record` at `f94f93c`
before it renewed `runs/signoff.csv` on the same layouts. `make handoff`
then built release 1.3's hand-off views and their MANIFEST. Excerpts are in
`runs/signoff_LEVEL.txt` (release 1.2's in
`runs/signoff_release_1_2_LEVEL.txt`, release 1.1's in
`runs/signoff_release_1_1_LEVEL.txt`). A later clean run of `4fc021f` failed
in one project script, which exited 141 on a report summary cut short under
`pipefail` after its simulation had passed. With every such summary fixed,
`make signoff SIGNOFF_FLAGS=--release` at commit `b2deaf6` on an empty
build folder passed again in 67 minutes: SIGNOFF PASS at all three
configurations (31, 32 and 32 checks), every script passing, and
`make check-release-1.3` finding release 1.3 byte for byte as released
(run record *Rate-change script exit 141 in a passing run*, run r13-5).
One item stands in `signoff/pending`,
as in releases 1.1 and 1.2: the residual window of leaving a restarting
clock (plan, *Residual window*), which logic cannot close. The flow's
duty-cycle swap step (`flow/cresco_dtc/duty_chains.tcl`) keeps review W1's
error, since release 1.2 must rebuild byte for byte; the ECO counts the
partitions with the right sign, and the next new layout of the top takes
the fix into the flow. The figures below
come from the release run and are release 1.3's; release 1.2's partition is
release 1.3's.

IR drop at both levels is judged with ideal supplies on each level's own
supply pins, and metal density is not checked.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles, delays 0 to 4 and 255, fractions 0 and 63/64 | bench `+test=latency` |
| loop capture and convergence | +-LAGS/2 = +-5 samples, both modes | captured, within 3/64 sample of the model's target (bit-exact with the model) | bench `+test=loop_a`, `+test=loop_b`; `python3 model/check_loop.py` |
| complete integrations in the dump store | at least 10 | 11 (LAGS = 10), ten read back and compared | bench `+test=loop_a`, `+test=loop_b` |
| lane-clock pulse over 200 rate changes, RTL | none under 3.5 ns | none (assertions at the switch and every partition pin) | bench `+test=rate_change` |
| same on the routed netlists | none under 3.5 ns | zero-delay: 3.571 ns at the switch and every `lane_clk` pin; with the timer's SDF: 3.551 ns at the switch and 3.562 ns at the `lane_clk` pins (slow), 3.563 and 3.558 ns (fast) | `make eco-checks` (`rate-change-netlist`, `rate-change-sdf`) |
| power on the bench's workload | release 1.3's goal: at most 107.0 mW the chip (release 1.2: 25.0 mW a partition, 114.0 mW the chip) | 23.96 mW a partition, 106.04 mW the chip (release 1.2: 106.02) | sign-off runs |
| cell area | release 1.3's goal: at most 481,000 um2 the top (release 1.2: 326,000 um2 a partition, 480,000 um2 the top) | 325,013 um2 and 478,887 um2 (release 1.2's top: 478,788) | sign-off runs |
| tie cells | release 1.2's target: at most one for every four tied inputs | partition 356 for 2,731 (7.67 each), top 774 for 5,746 (7.42) | routed DEFs |
| cells, all levels | about 79,000 | 74,378 synthesized (4 x 15,546 + 12,194); 90,053 routed with tree, buffers, repair and the 102 spare gates and flops (4 x 18,078 + 17,741) | release run |
| partition utilization | 53 +- 2% | 51.7% routed, in release 1.1's outline | sign-off run |
| partition timing, slow / fast | setup and hold met | +0.174 ns / +0.057 ns at sign-off | sign-off runs |
| top timing, slow / fast | setup and hold met; release 1.3: hold at least +0.037 ns | +0.699 ns / +0.043 ns at sign-off (release 1.2: +0.609 / +0.037) | sign-off runs |
| flat timing, both levels | setup and hold met, release 1.3 no worse than release 1.2 | func_a +0.095 ns / +0.049 ns, func_b +1.881 / +0.049, shift +5.444 / +0.049 (release 1.2: hold +0.036) | `make eco-checks` (`flat-timing`) |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low; release 1.3: slack at least +0.026 ns | slack +0.027 ns flat (func_a, slow), +0.045 (fast); each level alone passes at sign-off | `make eco-checks` (`flat-timing`), sign-off runs |
| lane-clock insertion from either port | at most 5.1 ns | 2.73 ns (slow), 1.68 (typical), 1.11 (fast) | `make eco-checks` (`clock-measures`) |
| skew across partitions and top | at most 0.6 ns; release 1.3: 0.40 ns | 0.349 ns (slow), 0.202 (typical), 0.138 (fast); release 1.2: 0.542 ns (slow) | `make eco-checks` (`clock-measures`) |
| mode matching at the ADC port registers | at most 150 ps; release 1.3: 10 ps | 1 ps (slow), 0 (typical), 1 (fast); release 1.2: 53 ps (slow), review row W2 | `make eco-checks` (`clock-measures`) |
| duty-cycle distortion, slow | under 60 ps; release 1.3: 45 ps | 32 ps (func_a), 32 (func_b); 31 ps for the partition alone from its sign-off driver; release 1.2: 39 and 40 ps | `make eco-checks` (`clock-measures`) |
| outline | 1.5:1, 200 x 200 um keep-out | 2,780.16 x 1,853.44 um (1.500:1), keep-out empty on every layer; floorplan check passes 94,086 checks (partition 2,994) | `make check-floorplan-final-cresco_dtc` |
| top channels | at most 30 um | 29.76 um between columns, 29.82 um between rows, as in release 1.1 | floorplan check |
| scan chains | at most 600 flops | partition 469, top 547; the flush passes through all 35 chains of the routed netlists | `make scan-flush-dtc_antenna`, `make scan-flush-cresco_dtc` |
| test-mode exit with `clk_hk` running (review U2) | both gates never on, no pulse under 3.5 ns, settled within 32 `clk_hk` cycles | RTL: 48 exits pass; timed netlists: 1,564 exits a corner pass (3.551 ns slow, 3.558 ns fast) | `make test-exit-rtl`, `make test-exit-sdf` |
| pause of the selected sample clock (review U3) | no pulse under 3.5 ns, no timing check at the gate latch | passes at slow and fast (shortest phase 3.551 ns slow) | `make clock-pause-selected` |
| lane reset in a `CORR_SHIFT` write (review V2) | `CORR_SHIFT` keeps the old or the written value, the written one after the release, the next dump right | passes at slow (660 points) and fast (510); the gate latch's checks fire in 8 and 3 points inside its window, as the case requires | `make reset-timed` |
| leaving a paused clock that restarts | residual window (plan) | latch setup violations in a 70-ps window (slow), 20 to 30 ps (fast), 113 to 220 ps and 30 to 52 ps after the clear; listed in `signoff/pending` | `make eco-pause-leave`, `make clock-pause-leave` |
| no control output unknown after reset | four-state run | passes on the RTL and both levels' routed netlists | `make xcheck` |
| final netlists equal to the RTL | full proof | the project's equivalence job proves both final netlists (partition 7 s, top 5 s); the sign-off command's rtl check leaves 139 of the partition's 8,931 compare points (the FIR products) to random cycles | `make equivalence-final-LEVEL`, sign-off runs |
| static IR drop | 2.0% partition, 1.0% top | partition 0.04%, top 0.08% (ideal supplies on each level's own supply pins) | sign-off runs |
| coverage | 90% of lines and branches | partition 99.4% / 99.2%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20 (both tops); every survivor is argued in `tb/README.rst` (release 1.2: top 26 of 30) | sign-off runs |

The partition's utilization fell from 52.8% in release 1.1 to 51.7%, still
within the plan's 53 +- 2% at the kept outline.

The sign-off command's rtl check compares each final netlist with the RTL
and leaves a point that it cannot decide to 64 random runs of 20,000
cycles. The project's equivalence job (`tools/equivalence.sh`, with the equivalence tool of the tool notes)
passes only on a full proof, and `make signoff` runs it on both final
netlists, so the FIR products have a full proof at sign-off (verification
notes, *Equivalence*).

### Twelve-lag derivative (release 1.4)

`cresco_dtc_lags12` and `dtc_antenna_lags12`, laid out anew (plan,
*Derivative with twelve lags*; review rows D1 to D5), with the same limits.
Figures from the release run at `df47459` (sign-off runs and `make
signoff-scripts-lags12` into `build/checks_lags12`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles | bench `+test=latency` |
| loop capture and convergence | +-6 samples, both modes | captured from +6 and -6 in both modes, delay error 2.2/64 sample; residual 0 held at 0 in every lane | bench `+test=loop_a`, `+test=loop_b`; `make model` |
| complete integrations in the dump store | at least 10 | 20 (21 slots of 24 words), read back past the ring's wrap | bench `+test=registers` |
| dump store on the 1P 256x64 (review D1) | setup met in func_a at slow, no exception | partition setup +0.250 ns at sign-off; both halves of a row read between their two writes | sign-off, bench `+test=registers` |
| `ID` and `CONFIG` (review D5) | own `ID`, `LAGS` readable | `0x44544302`, `CONFIG` = 12 | bench |
| lane-clock pulse over 200 rate changes | none under 3.5 ns | RTL: none (assertions); netlists, zero delay: 3.571 ns; with the timer's SDF: 3.552 ns at the switch and 3.532 ns at the `lane_clk` pins (slow), 3.550 ns (fast) | `make rate-change-rtl`, `rate-change-netlist`, `rate-change-sdf` (derivative list) |
| partition timing, slow / fast | setup and hold met | +0.250 ns / +0.046 ns at sign-off | sign-off runs |
| top timing, slow / fast | setup and hold met | +0.314 ns / +0.069 ns at sign-off | sign-off runs |
| flat timing, both levels | setup and hold met | func_a +0.171 ns / +0.040 ns, func_b +1.957 / +0.040, shift +5.784 / +0.040 | `make flat-timing` (derivative list) |
| lane-clock pulse at every clock pin | at least 3.5 ns high and low | slack +0.024 ns flat (func_a, slow), +0.042 (fast) | `make flat-timing` |
| lane-clock insertion from either port | at most 5.1 ns | 2.93 ns (slow), 1.80 (typical), 1.18 (fast) | `make clock-measures` (derivative list) |
| skew across partitions and top | at most 0.6 ns | 0.333 ns (slow), 0.193 (typical), 0.118 (fast) | `make clock-measures` |
| mode matching at the ADC port registers | at most 150 ps | 13 ps (slow), 7 (typical), 5 (fast) | `make clock-measures` |
| duty-cycle distortion, slow | under 60 ps | 46 ps (both modes); 56 ps for the partition alone | `make clock-measures` |
| outline | 1.5:1, 200 x 200 um keep-out | 2,961.60 x 1,974.40 um (1.500:1), keep-out empty on every layer; the `die_area_um2` goals hold (1,074,880 and 5,847,384 um2) | floorplan check, sign-off `goals` |
| partition utilization | 53 +- 2% | 52.5% routed (1,436.16 x 748.44 um) | sign-off run |
| scan chains | at most 600 flops (plan: 560) | partition 6 chains of 526 or 527, top 36 chains of at most 544; the flush passes through all of them | `make scan-flush-dtc_antenna_lags12`, `scan-flush-cresco_dtc_lags12` |
| test-mode exit, selected-clock pause, lane reset in a `CORR_SHIFT` write | as release 1.3 | pass at slow and fast | `make test-exit-sdf`, `clock-pause-selected`, `reset-timed` (derivative list) |
| no control output unknown after reset | four-state run | passes on the RTL and both routed netlists | `make xcheck` (derivative list) |
| final netlists equal to the RTL | full proof | both proved | `make equivalence-final-LEVEL` |
| static IR drop | 2.0% partition, 1.0% top | 0.043% and 0.073% (ideal supplies on each level's own supply pins) | sign-off runs |
| power on the bench's workload | (none) | 26.25 mW a partition, 115.66 mW the chip (typical) | sign-off runs |
| cells | plan: 17,700 a partition, 12,800 the top, synthesized | 17,436 and 13,105 synthesized (82,849 for the chip); 20,303 and 19,149 routed (100,361) | sign-off runs, `make cell-census` |
| flops | plan: 3,150 and 6,100 | 3,159 and 6,166 | first synthesis |
| coverage | 90% of lines and branches | partition 99.5% / 99.3%, top 99.5% / 99.1% | sign-off runs |
| mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20; the survivors are release 1.3's, argued in `tb/README.rst` | sign-off runs |

Open on the derivative: the residual window of leaving a restarting clock
(the clock switch is release 1.3's; 142 to 203 ps after the clear at the
slow corner, 29 to 50 ps at the fast one, in `signoff/pending`), the top's global route, which left 25 tracks of overflow on 25
gcell edges before a clean detailed route, and the lane reset's assertion
path of 6.43 ns to the partitions at the slow corner (untimed, reported in
the integration notes). The three timed scripts that first failed on the
derivative failed on assumptions of the benches, which now compare the
channelizer port later in timed runs, calibrate the reset's path for its
length and allow for the reset's path to the housekeeping synchronizer
(run record *Twelve-lag derivative: sign-off and the timed checks*).

The derivative's partition, top and dump store (`rtl/*_lags12.sv`,
`rtl/dtc_dump_store_512x32.sv`) and several of its top's flow scripts
(`flow/cresco_dtc_lags12/`) are forks of release 1.3's files, which the
duplicates tool lists pair by pair: release 1.3 must build byte for byte,
and a generate block or a shared script would rename its cells or change
its flow's keys (plan, *Derivative with twelve lags*). Folding them
together is left for a release that lays out the base again.

### Power and area against release 1.1

Release 1.3's ECO moves the chip's power from 106.02 to 106.04 mW (clock
tree 3.60 to 3.62 mW of the top's own) and the top's cell area from
478,788 to 478,887 um2; the table gives releases 1.1 and 1.2.

From the sign-off power tables (workload run, func_a, typical corner),
split by `make power-breakdown`, and the sign-off area figures. The top's
column is its own cells and SRAMs; the chip adds four partitions.

| class | partition 1.1 | partition 1.2 | top 1.1 | top 1.2 |
| --- | ---: | ---: | ---: | ---: |
| clock tree (buffers, switch, gates), mW | 5.305 | 3.428 | 6.672 | 3.593 |
| flops clocked every cycle, mW | 10.905 | 9.935 | 11.389 | 4.437 |
| gated flops, mW | 0.809 | 0.864 | 0.449 | 0.593 |
| logic, mW | 3.245 | 3.236 | 0.344 | 0.311 |
| repair cells and port buffers, mW | 0.610 | 0.570 | 1.057 | 0.961 |
| SRAMs, mW | 5.929 | 5.930 | 0.268 | 0.268 |
| total, mW | 26.80 | 23.96 | 20.18 | 10.16 |
| chip, mW | | | 127.40 | 106.02 |
| cell area, um2 | 334,436 | 325,013 | 494,489 | 478,788 |

The flops that hold through a frame now draw 0.1 to 0.9 uW where they drew
5 to 6 uW, and the partition's clock leaves draw a quarter as much. Of the
area, a first layout of release 1.2 (330,473 and 496,614 um2) took back in
tree, hold and repeater cells most of what the shared ties, the clock leaves
and the synthesis had given. The second layout found the cause of each
class: ties of the memories' pins parted by the router's repairs, a scan
enable timed at half the period in the flow, hold cells on the partition's
RAM inputs, hold padding on the top's global routes, repeaters on every
long net where the RAMs' inputs alone needed them, and repairs that bought
slack the top did not need (run record *Power and area recovery*).

### Cells by cause

From the routed layouts (`make cell-census`, fill cells left out), release
1.1 against release 1.2, with the plan's first estimates of 17,000 cells a
partition and 11,000 at the top. Release 1.3's top adds the ECO's twelve
delay cells, which the census counts under logic (6,755, total 17,741);
its partition is release 1.2's.

| class | partition 1.1 | partition 1.2 | top 1.1 | top 1.2 |
| --- | ---: | ---: | ---: | ---: |
| logic | 12,612 | 12,819 | 6,205 | 6,743 |
| flops | 2,811 | 2,811 | 5,666 | 5,666 |
| clock gates | 25 | 34 | 46 | 64 |
| clock switch and test muxes | 0 | 0 | 11 | 11 |
| clock tree | 479 | 641 | 1,001 | 1,086 |
| port buffers | 130 | 130 | 310 | 309 |
| setup repair | 1,386 | 450 | 1,064 | 1,030 |
| hold repair | 140 | 209 | 492 | 236 |
| electrical repair | 156 | 605 | 1,881 | 1,260 |
| antenna diodes | 13 | 23 | 545 | 550 |
| tie cells | 724 | 356 | 1,681 | 774 |
| tied inputs for each tie cell | 3.77 | 7.67 | 3.42 | 7.42 |
| total | 18,476 | 18,078 | 18,902 | 17,729 |
| estimate | 17,000 | 17,000 | 11,000 | 11,000 |

The tie ratio is counted on the routed DEFs: 2,731 tied inputs in the
partition and 5,746 at the top, of which 366 and 997 are memory pins. The
logic includes the trees that the flow builds by place for the scan
enable and a reset (partition 404 and 63 buffers, top 804 and 113). The top's flops
include the four dump receivers' 2,560 (plan, *Scan and clock gating*) and
the twelve spare flops, and every flop without a reset takes a tie cell on
its reset pin, since every flop of the kit has one. The four partitions and
the top come to 90,041 routed cells in release 1.2 (90,053 in release 1.3), and 74,378 synthesized, against about
79,000.

## Releases

| item | release 1.4 | release 1.3 | release 1.2 | release 1.1 | release 1.0 |
| --- | --- | --- | --- | --- | --- |
| commit | `df47459` (the `--record` runs of the derivative at `afbf298` on the same layouts) | `99865ea` (the `--record` runs at `f94f93c` on the same layouts) | `8e16cac` (the `--record` run at `f50fbf7` on the same layouts) | `8563fd5` (its layouts byte for byte those of `fbbd92d`) | `cbad00f` |
| what changed | the twelve-lag derivative `cresco_dtc_lags12` / `dtc_antenna_lags12` beside release 1.3 (review rows D1 to D5): a 512-word dump store on the 1P 256x64, `ID` and `CONFIG`, a new layout of both levels with the lane clock built for skew, mode matching and distortion in the flow (review W1's fix in its swap step); the scripts' report summaries under `pipefail`; release 1.3 unchanged | a clock ECO of the top on release 1.2's routed database (`eco/lane_clock.tcl`, review rows W1 to W3, X1 to X7): skew 0.349 ns, mode matching 1 ps; the bench's runs for the mutants that release 1.2's bench left (`strong`, `weak`, a reset in a waiting dump-store read) and the timed lane reset in a `CORR_SHIFT` write (review V2); the partition unchanged | clock gating of the banks that hold, a new layout of both levels for power and area, pin-compatible with release 1.1 (`[frozen]` on its final DEFs), equivalence on the final netlists | the clock switch's sequencer, test-mode hold and clears (review rows U2 to U8), as a functional ECO on release 1.0's routed top, and 132 spare cells; the partition unchanged | first release |
| run | `make signoff SIGNOFF_FLAGS=--release` on a clean build folder, after the derivative's sign-off runs with `--record`, then `make handoff`, beside the locked limits | `make signoff SIGNOFF_FLAGS=--release` on a clean build folder, after the sign-off runs with `--record`, then `make handoff`, beside the locked limits | `make signoff SIGNOFF_FLAGS=--release`, after `make signoff SIGNOFF_FLAGS=--record`, then `make handoff`, on the checkout beside the locked limits | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, on a clean checkout beside the locked limits | the same |
| `dtc_antenna` | release 1.3's, byte for byte: SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks (rebuilt, levels and faults not applicable); release 1.2's layout byte for byte | SIGNOFF PASS, 31 checks (rebuilt, levels and faults not applicable); frozen on release 1.1: ports, pins, pin order and outline unchanged, 3,087 cells added, 3,495 removed, 14,968 moved, 21,280 nets rerouted | SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not applicable); layout equal to release 1.0's | SIGNOFF PASS, 30 checks |
| `cresco_dtc` | release 1.3's tops, byte for byte: SIGNOFF PASS, 32 checks each (`cresco_dtc`, `cresco_dtc_eco`) | release 1.2's top, rebuilt byte for byte: SIGNOFF PASS, 32 checks; `cresco_dtc_eco`, the release 1.3 top: SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen on release 1.2's final DEF with ports, pins, pin order, outline, logic and placement kept: 12 cells added, 0 removed, 5 resized, 3 moved, 103 nets rerouted | SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen on release 1.1 as the partition: 5,320 cells added, 6,498 removed, 11,745 moved, 24,054 nets rerouted | SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen on release 1.0: 227 cells added, 41 removed, 0 moved, 313 nets rerouted | SIGNOFF PASS, 31 checks |
| `dtc_antenna_lags12` | SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not applicable), a new layout | - | - | - | - |
| `cresco_dtc_lags12` | SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable), a new layout | - | - | - | - |
| project scripts | all passed on both products' layouts, with `check-release-1.3` | all passed on both releases' layouts, with the timed lane reset | all passed | all passed, with the test-mode exit and selected-clock pause runs | all passed |
| open items | the residual window, in `signoff/pending`; the derivative's 25 tracks of global-route overflow before a clean detailed route | the residual window of leaving a restarting clock, in `signoff/pending` | the same | the same | none in `signoff/pending`; U2 and U3 were weaknesses without a test |

`make release-1.1` rebuilds release 1.1 from its commit in a work tree of
its own under `build/release_1_1/`, with its own flow (which builds release
1.0 in a nested work tree and applies the functional ECO), and `make
check-release-1.1` finds its final DEFs and netlists byte for byte those of
the release 1.1 run, and its GDS equal but for the dates of its records.
Release 1.2's `[frozen]` tables start from these DEFs. `make release-1.0`
still builds release 1.0 alone. `make final-cresco_dtc` builds release
1.2's top from the checkout, and `make check-release-1.2` holds both levels
to the release 1.2 run's digests; `make final-release-1.3` applies the
clock ECO to it. The run records *Functional ECO of the clock switch
(release 1.1)*, *Power and area recovery* and *Clock ECO of the top
(release 1.3)* give the later releases' changes.

## Running it

The test command is `make ci` (what `.ci/run` calls). It regenerates the
reference cases of both products and checks them against the committed
ones, runs the sign-off command's lock, design, bench, mutant and coverage
checks at all four levels (release 1.3's and the derivative's), takes both
products' partitions through global placement with their placed-design,
equivalence and floorplan checks, and runs the early sign-off checks of
all four levels. On a clean clone with an empty home it passed at
`db725a5` in 18 minutes (and at `df47459` in 22 minutes while the release
run shared the machine).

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
- `make reset-timed` (`reset-timed-slow`, `reset-timed-fast`): `rst_lane_n`
  swept across the setup window of the `CORR_SHIFT` gate latch in each
  cycle of a `CORR_SHIFT` write, on the timed netlists of
  `RESET_TIMED_TOP_DIR` and `RESET_TIMED_PARTITION_DIR` (another build, or
  the top's ECO, with `RESET_TIMED_OUT` for a folder of its own);
  `make reset-timed-faults`: its bad input.
- `make signoff`: both products' levels from the checkout to GDS and the
  clock ECO of release 1.3, the sign-off command on each of the five
  configurations (`signoff/cresco_dtc_eco.toml` for the ECO), then the
  project's own checks on the final layouts and netlists of releases 1.2,
  1.3 and the derivative (`make signoff-scripts`), with
  `make check-release-1.3` holding release 1.3 to its release run's
  digests (`runs/release_1_3_layouts.txt`).
- The derivative: `make final-dtc_antenna_lags12`, `make
  abstract-dtc_antenna_lags12`, `make final-cresco_dtc_lags12
  views-cresco_dtc_lags12` build it; `make signoff-scripts-lags12` runs
  the project's checks on it into `build/checks_lags12` (a single check
  with `PARTITION=dtc_antenna_lags12 TOP=cresco_dtc_lags12
  CHECKS_FOLDER=checks_lags12`), `make signoff-rtl-lags12` those that
  need only the RTL, and `make bench-faults-lags12` its bench's bad
  inputs. `SIGNOFF_FLAGS=--record` renews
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
- `make final-release-1.3`: the clock ECO of release 1.3
  (`eco/lane_clock.tcl`) on the top that `make final-cresco_dtc` builds,
  into `build/release_1_3/cresco_dtc`, beside links to the partition's
  final files; `make eco-checks` runs the project's checks of the top on it
  into `build/release_1_3/checks`, with release 1.3's clock limits, and
  `make eco-pause-leave` measures the residual window there;
  `make check-release-1.2` holds both rebuilt levels to the release 1.2
  run's digests (`runs/release_1_2_layouts.txt`).
- `make handoff`, after `make signoff`: the hand-off views of release 1.3
  (the partition and the ECO top) in `build/handoff/`, and the
  derivative's in `build/handoff_lags12/`, each with its own `MANIFEST` (sizes
  and SHA-256 digests): GDS with the SRAMs and partitions merged, LEF
  abstracts with the keep-out free, timing models of each mode (func_a,
  func_b, shift) at slow, typical and fast, netlists (logic only, for
  simulation with the antenna diodes, and with supplies as LVS reads them),
  SPEF at each corner, and standalone SDC for the three modes. The
  integration notes describe them.
- `make eco-LEVEL`: the ECO stage on the routed database, which
  `make final-LEVEL` runs too. It repairs what the extracted wires break and
  then shares the tie cells of the memories' and partitions' pins, which the
  router's repairs gave one each, and passes the database on unchanged when
  neither is needed.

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
| `eco/` | the clock ECO of release 1.3 on release 1.2's routed top, and its make rules |
| `tools/` | everything that names the team's own tools |
