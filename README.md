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

![Top level after global placement](doc/images/cresco_dtc_placed.png)

The routed partition is in `doc/images/dtc_antenna_routed.png`.

## Status

The design is **not signed off**. The partition `dtc_antenna` is routed to
GDS, and its whole sign-off run gives SIGNOFF PASS (29 checks; excerpt in
`runs/signoff_dtc_antenna.txt`). Its IR drop is judged with ideal supplies on
its TopMetal1 pins, and metal density is not checked.
The top `cresco_dtc` is placed and has its clock tree, but its global route
still overflows by 3,210 tracks, so it has no GDS and no sign-off run; the
plan and the run record *Top global route* give the causes and the RTL changes that
remain. RTL freeze is not declared. Every open item stands in
`signoff/pending` with its figure. Figures are from commit `d4106ea` unless
a row names another run (the run table in `runs/` lists them all).

| target | specification | measured | run |
| --- | --- | --- | --- |
| lane throughput | 1.0 sample per lane per cycle | 1.0 | bench `+test=workload` |
| latency beyond the programmed delay | at most 11 cycles | 9 cycles, delays 0 to 4 and 255, fractions 0 and 63/64 | bench `+test=latency` |
| loop capture and convergence | +-LAGS/2 = +-5 samples, both modes | captured, within 3/64 sample of the model's target (bit-exact with the model) | bench `+test=loop_a`, `+test=loop_b`; `python3 model/check_loop.py` |
| complete integrations in the dump store | at least 10 | 11 (LAGS = 10), ten read back and compared | bench `+test=loop_a`, `+test=loop_b` |
| lane-clock pulse over 200 rate changes (RTL) | none under 3.5 ns | none (assertions at the switch and every partition pin), shortest output interval 7.142 ns | bench `+test=rate_change` |
| same on the netlist | none under 3.5 ns | not run | |
| cells, all levels | about 79,000 | 74,961 synthesized; 87,517 placed (4 x 17,916 + 15,853) | run records *First synthesis and the choice of LAGS*, *First placements* |
| partition utilization | 53 +- 2% | 52.5% routed | route-5 |
| partition timing, slow / fast | setup and hold met | +0.176 ns / +0.065 ns at sign-off | route-5 |
| partition sign-off, all checks | SIGNOFF PASS | SIGNOFF PASS, 29 checks | route-5, `runs/signoff_dtc_antenna.txt` |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30, 20 of 20; top within both bars | `make function` |
| top setup at placement, slow | no worse than -0.36 ns | +0.766 ns | place-3 |
| top global route | no overflow | 3,210 tracks over (3,633 in a rerun) | grt-2 |
| outline | 1.5:1, 200 x 200 um keep-out | 2,709.12 x 1,806.08 um (1.500:1), keep-out empty | `make check-floorplan-cresco_dtc` |
| top channels | at most 30 um | 29.8 um, but filled to 77% with top logic (open) | place-3 |
| scan chains | at most 600 flops | partition 469, top 534; partition flush passes | `make place-LEVEL`, `make scan-flush-dtc_antenna` |
| partition IR drop | 2.0% of each rail | 0.05% (ideal supplies on the TopMetal1 pins) | route-5 |
| duty-cycle distortion, slow | under 60 ps | 133 ps inside the partition alone (open) | `make clock-measures-dtc_antenna` |
| insertion, skew, mode matching | 5.1 ns, 0.6 ns, 150 ps | not measured on a routed top | |

## Running it

The test command is `make ci` (what `.ci/run` calls). It regenerates the
reference cases and checks them against the committed ones, runs the
sign-off command's lock, design, bench and mutant checks at both levels, takes the
partition through global placement with its placed-design, equivalence and
floorplan checks, and runs the early sign-off checks.

Other targets:

- `make cases`, `make model`: the reference model's cases and loop study.
- `make place-dtc_antenna`, `make place-cresco_dtc`: the flow through
  global placement; `make picture-LEVEL` draws it.
- `make equivalence-LEVEL`, `make check-floorplan-LEVEL`, `make early-LEVEL`.
- `make function-LEVEL`: the sign-off command's lock, design, bench and
  mutant checks.
- `make final-dtc_antenna`, `make route-cresco_dtc`: the flow to GDS.
- `make xcheck`, `make scan-flush-dtc_antenna`, `make clock-measures-LEVEL`,
  `make flat-timing`: the project's own checks (the verification note).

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
| `tb/` | the self-checking top-level testbench and its open items |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by the model, and bad inputs for the project's own checks |
| `constraints/` | SDC for `func_a`, `func_b` and `shift` at both levels, and the flow's SDC |
| `flow/` | flow settings and hook scripts for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan (specification), interface, review table, constraints and integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the team's own tools |
