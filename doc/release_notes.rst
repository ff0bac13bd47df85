CRESCO-DTC release notes
========================

Release 1.5 is the current release. It lays out both products again, the
base ``cresco_dtc`` with four ``dtc_antenna`` and the twelve-lag derivative
``cresco_dtc_lags12`` with four ``dtc_antenna_lags12``, from RTL that
mends the ``ACTIVE`` registers and the lane-clock check at test-mode entry,
with the lane clock's tree built in the flow at both tops. Every release was signed off by one run
of ``make signoff SIGNOFF_FLAGS=--release`` beside the locked limits, and
``make handoff`` then built its views. The README gives the current
release's targets against its measured figures. These notes keep what each
release changed, its run and verdicts, the figures of earlier releases,
and how to build an earlier release again.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit of the release run
     - what changed
     - run
     - open items
   * - 1.5
     - ``3064073`` (the ``--record`` runs at ``afa644d`` on the same
       layouts)
     - ``ACTIVE0`` and ``ACTIVE1`` take the integer delay with the fraction
       at the coefficient swap; the lane-clock pulse check at the partition
       pins stands in the tops and passes a change of ``test_mode``. Both
       products laid out again: the base's top with the clock steps in the
       flow in place of release 1.3's ECO, both tops with an inverter trunk,
       inverter pairs behind their clock gates and delay stages at early RAM
       clock pins; the skew counted over every lane-clock sink.
     - ``make signoff SIGNOFF_FLAGS=--release`` on an empty build folder,
       after the sign-off runs with ``--record``, then ``make handoff``,
       beside the locked limits
     - The residual window, in ``signoff/pending``; global-route overflow
       at both tops before a clean detailed route.
   * - 1.4
     - ``df47459`` (the ``--record`` runs of the derivative at ``afbf298``
       on the same layouts)
     - The twelve-lag derivative ``cresco_dtc_lags12`` /
       ``dtc_antenna_lags12`` beside release 1.3 (review rows D1 to D5): a
       512-word dump store on the 1P 256x64, ``ID`` and ``CONFIG``, and a
       new layout of both levels with the lane clock built for skew, mode
       matching and distortion in the flow (review W1's fix in its swap
       step). The scripts' report summaries under ``pipefail``. Release 1.3
       unchanged.
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean build folder,
       after the derivative's sign-off runs with ``--record``, then ``make
       handoff``, beside the locked limits
     - The residual window, in ``signoff/pending``; the derivative's 25
       tracks of global-route overflow before a clean detailed route.
   * - 1.3
     - ``99865ea`` (the ``--record`` runs at ``f94f93c`` on the same
       layouts)
     - A clock ECO of the top on release 1.2's routed database
       (``eco/lane_clock.tcl``, review rows W1 to W3, X1 to X7): skew
       0.349 ns, mode matching 1 ps. The bench's runs for the mutants that
       release 1.2's bench left (``strong``, ``weak``, a reset in a waiting
       dump-store read) and the timed lane reset in a ``CORR_SHIFT`` write
       (review V2). The partition unchanged.
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean build folder,
       after the sign-off runs with ``--record``, then ``make handoff``,
       beside the locked limits
     - The residual window of leaving a restarting clock, in
       ``signoff/pending``.
   * - 1.2
     - ``8e16cac`` (the ``--record`` run at ``f50fbf7`` on the same
       layouts)
     - Clock gating of the banks that hold, a new layout of both levels
       for power and area, pin-compatible with release 1.1 (``[frozen]``
       on its final DEFs), equivalence on the final netlists.
     - ``make signoff SIGNOFF_FLAGS=--release``, after ``make signoff
       SIGNOFF_FLAGS=--record``, then ``make handoff``, on the checkout
       beside the locked limits
     - The same.
   * - 1.1
     - ``8563fd5`` (its layouts byte for byte those of ``fbbd92d``)
     - The clock switch's sequencer, test-mode hold and clears (review rows
       U2 to U8), as a functional ECO on release 1.0's routed top, and 132
       spare cells. The partition unchanged.
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, on
       a clean checkout beside the locked limits
     - The same.
   * - 1.0
     - ``cbad00f``
     - First release.
     - The same as release 1.1.
     - None in ``signoff/pending``. U2 and U3 were weaknesses without a
       test.

Verdicts
~~~~~~~~

Each release's sign-off verdicts, and the result of the project's own
scripts in its release run.

.. list-table::
   :header-rows: 1

   * - release
     - ``dtc_antenna``
     - ``cresco_dtc``
     - derivative
     - project scripts
   * - 1.5
     - SIGNOFF PASS, 31 checks (rebuilt, levels and faults not
       applicable); frozen on release 1.1: ports, pins, pin order and
       outline unchanged.
     - SIGNOFF PASS, 32 checks (rebuilt and faults not applicable), a new
       layout frozen on release 1.1's boundary.
     - ``dtc_antenna_lags12``: SIGNOFF PASS, 30 checks;
       ``cresco_dtc_lags12``: SIGNOFF PASS, 31 checks; new layouts.
     - All passed on both products' layouts.
   * - 1.4
     - Release 1.3's, byte for byte: SIGNOFF PASS, 31 checks.
     - Release 1.3's tops, byte for byte: SIGNOFF PASS, 32 checks each
       (``cresco_dtc``, ``cresco_dtc_eco``).
     - ``dtc_antenna_lags12``: SIGNOFF PASS, 30 checks (frozen, rebuilt,
       levels and faults not applicable), a new layout.
       ``cresco_dtc_lags12``: SIGNOFF PASS, 31 checks (frozen, rebuilt and
       faults not applicable), a new layout.
     - All passed on both products' layouts, with ``check-release-1.3``.
   * - 1.3
     - SIGNOFF PASS, 31 checks (rebuilt, levels and faults not
       applicable); release 1.2's layout byte for byte.
     - Release 1.2's top, rebuilt byte for byte: SIGNOFF PASS, 32 checks.
       ``cresco_dtc_eco`` (``signoff/cresco_dtc_eco.toml``), the release
       1.3 top: SIGNOFF PASS, 32 checks
       (rebuilt and faults not applicable); frozen on release 1.2's final
       DEF with ports, pins, pin order, outline, logic and placement kept:
       12 cells added, 0 removed, 5 resized, 3 moved, 103 nets rerouted.
     - \-
     - All passed on both releases' layouts, with the timed lane reset.
   * - 1.2
     - SIGNOFF PASS, 31 checks (rebuilt, levels and faults not
       applicable); frozen on release 1.1: ports, pins, pin order and
       outline unchanged, 3,087 cells added, 3,495 removed, 14,968 moved,
       21,280 nets rerouted.
     - SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen
       on release 1.1 as the partition: 5,320 cells added, 6,498 removed,
       11,745 moved, 24,054 nets rerouted.
     - \-
     - All passed.
   * - 1.1
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable); layout equal to release 1.0's.
     - SIGNOFF PASS, 32 checks (rebuilt and faults not applicable); frozen
       on release 1.0: 227 cells added, 41 removed, 0 moved, 313 nets
       rerouted.
     - \-
     - All passed, with the test-mode exit and selected-clock pause runs.
   * - 1.0
     - SIGNOFF PASS, 30 checks.
     - SIGNOFF PASS, 31 checks.
     - \-
     - All passed.

Release 1.5
-----------

Release 1.5 mends two faults that both products share (run record
*Release 1.5: both products laid out again*). ``ACTIVE0`` and ``ACTIVE1``
returned the new integer delay beside the old fraction for seven lane
cycles after each swap; an 8-bit register a lane now takes the integer
with the fraction at the coefficient swap, 16 scan flops a partition.
The lane-clock pulse check at the partition pins stopped a run at a legal
entry into test mode; it now stands in the tops, which see ``test_mode``,
and passes test mode and the phase that ``test_mode`` falls in. Neither
changes the data path.

Both products are laid out again at both levels. The base's top takes the
clock steps that the derivative's flow brought in (partition delay,
duty-cycle swaps, balance), now shared in ``flow/cresco_dtc``, and release
1.3's clock ECO leaves the build; it runs at commit ``2300382``. Both tops'
trunks are chains of ``sg13g2_inv_16`` pairs, each top clock gate drives
an inverter pair as the partition's do, and a top RAM that the tree
builder hung before every register takes delay stages at its clock pin.
The skew is now counted over every lane-clock sink, registers and RAM
clock pins, in all three modes, where it had left the RAM pins out of its
early end. The base partition keeps release 1.1's outline and pins, and
the derivative's partition its outline frozen at release 1.4.

Release 1.2's cell-area goals (326,000 um2 the partition, 480,000 um2 the
top) bounded that release's recovery. Release 1.5's partition holds 16
more scan flops (1,016 um2) and measures 326,880 um2, its top 481,230 um2
with the inverter pairs, so both goals are retired; the power goals stay
and hold.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit
``3064073`` on an empty build folder, took 87 minutes. It gave SIGNOFF PASS
for ``dtc_antenna`` (31 checks), ``cresco_dtc`` (32), ``dtc_antenna_lags12``
(30) and ``cresco_dtc_lags12`` (31), with ``lock``, ``goals``, ``record``
and, at the base's levels, ``frozen`` on release 1.1's boundary passing,
and every project script passed on both products' layouts. Its layouts
are byte for byte those of the ``--record`` runs at ``afa644d``, which
renewed ``runs/signoff.csv``. ``make handoff`` then built both products'
views. ``.ci/run`` on a clean clone with an empty home passed at
``34e299b`` in 20 minutes (1,185 s) beside the release run.

.. list-table::
   :header-rows: 1

   * - figure, base
     - release 1.3
     - release 1.5
   * - partition timing at sign-off, setup / hold
     - +0.174 / +0.057 ns
     - +0.166 / +0.043 ns
   * - top timing at sign-off, setup / hold
     - +0.699 / +0.043 ns
     - +0.246 / +0.040 ns
   * - lane-clock skew across partitions and top, slow
     - 0.349 ns (RAM pins at the late end only)
     - 0.447 ns (every sink)
   * - mode matching at the ADC port registers, slow
     - 1 ps
     - 2 ps
   * - duty-cycle distortion, slow, func_a / func_b
     - 32 / 32 ps
     - 29 / 31 ps
   * - narrowest lane-clock pulse, flat, slack
     - +0.027 ns
     - +0.036 ns
   * - power on the bench's workload, chip
     - 106.04 mW
     - 105.84 mW
   * - partition and top cell area
     - 325,013 and 478,887 um2
     - 326,875 and 481,228 um2

Forks of the base's files
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 folds seven of the derivative's top scripts into
``flow/cresco_dtc``, which both tops now run: ``clock_trunk.tcl``,
``post_cts.tcl``, ``clock_figures.tcl``, ``partition_delay.tcl``,
``duty_chains.tcl``, ``clock_balance.tcl`` and ``diodes.tcl``. The base's
older ``duty_chains.tcl`` (a fixed 30 ps at each partition pin, review W1)
and ``ungated_leaves.tcl`` are gone. The other forks listed under release
1.4 stand, the tops' ``outline.tcl`` and ``pins.tcl`` among them, since
the base keeps release 1.1's outline and pins. The derivative's partition
``outline.tcl`` now also keeps its frozen outline and reports the rule's
figure beside it.

Release 1.4
-----------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit
``df47459`` on an empty build folder, took 80 minutes. It gave SIGNOFF PASS
for ``dtc_antenna`` (31 checks), ``cresco_dtc`` (32), ``cresco_dtc_eco``
(32), ``dtc_antenna_lags12`` (30) and ``cresco_dtc_lags12`` (31), with
``lock``, ``goals``, ``record`` and, for the ECO, ``frozen`` passing, and
every project script passed on both products' layouts. ``make
check-release-1.3`` found release 1.3's synthesized netlists, final DEFs
and netlists byte for byte those of its release run, and the GDS files
equal but for the dates of their records, so release 1.3 stands as
released. The derivative's main figures were recorded into
``runs/signoff.csv`` by whole runs with ``--record`` at ``afbf298`` on the
same layouts (run record *Twelve-lag derivative: sign-off and the timed
checks*).

``.ci/run`` on a clean clone with an empty home passed at ``df47459`` in
22 minutes (1,323 s) while the release run shared the machine, and at
``db725a5``, which changed only documents, in 18 minutes (1,069 s).

Three timed scripts failed on the derivative's first layouts. They failed
on assumptions of the benches, which now compare the channelizer port
later in timed runs, calibrate the reset's path for its length and allow
for the reset's path to the housekeeping synchronizer (same run record).

Forks of release 1.3's files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's partition, top and dump store, its constraints, and most
of its flow scripts are copies of release 1.3's files with a few lines
changed. Release 1.3 must build byte for byte, and a generate block around
a base instance or a change to a shared script would rename release 1.3's
cells or change its flow's keys (plan, *Twelve-lag derivative (release
1.4)*, *Names*). Folding each pair into one file is left for a release that
lays out the base again. The table compares every derivative file whose
lines mostly stand in a release 1.3 file, by ``diff`` at ``6223ca2``.

.. list-table::
   :header-rows: 1

   * - derivative's file
     - release 1.3's file
     - what differs
   * - ``rtl/cresco_dtc_lags12.sv``
     - ``rtl/cresco_dtc.sv``
     - The module's name, ``LAGS`` and ``SCAN_TOP`` = 12, the ``ID``
       (``0x44544302``) and ``CONFIG`` (``LAGS``) values passed to
       ``dtc_reg_port``, and four ``dtc_antenna_lags12``.
   * - ``rtl/dtc_antenna_lags12.sv``
     - ``rtl/dtc_antenna.sv``
     - The module's name, ``LAGS`` = 12, a 9-bit store address,
       ``dtc_dump_store_512x32``, and ``dtc_part_regs`` with
       ``STORE_BITS`` = 9.
   * - ``rtl/dtc_dump_store_512x32.sv``
     - ``rtl/dtc_dump_store.sv``
     - The module's name, ``LAGS`` = 12, 9-bit write and read addresses,
       512 words (21 slots), and ``dtc_sram_1p_512x32`` as its memory.
   * - ``constraints/dtc_antenna_lags12_*.sdc`` (flow, func_a, func_b,
       shift)
     - ``constraints/dtc_antenna_*.sdc``
     - Nothing: the same bytes. The flow, the sign-off configurations and
       the hand-off find a level's constraints by the level's name.
   * - ``constraints/cresco_dtc_lags12_*.sdc`` (flow, func_a, func_b,
       shift)
     - ``constraints/cresco_dtc_*.sdc``
     - Nothing: the same bytes, for the same reason.
   * - ``flow/dtc_antenna_lags12/config.mk``
     - ``flow/dtc_antenna/config.mk``
     - The design's name, the 1P 256x64 in place of the 1P 256x32, no kept
       pins, placement density 0.56 (0.60), a Metal4 routing adjustment of
       0.1 (0.15), the derivative's own grid script, and the base's macro,
       row, track, pin and tree scripts named through ``FLOW_BASE``.
   * - ``flow/dtc_antenna_lags12/outline.tcl``
     - ``flow/dtc_antenna/outline.tcl``
     - The rule's outline is taken, where release 1.3 keeps release 1.1's
       outline. The band's height stands as its figure (417.88 um).
   * - ``flow/dtc_antenna_lags12/power.tcl``
     - ``flow/dtc_antenna/power.tcl``
     - The RAMs' grid takes every macro that the partition holds, not two
       named masters.
   * - ``flow/dtc_antenna_lags12/timing_view.tcl``
     - ``flow/timing_view.tcl``
     - The view's cell and library take the level's name, not
       ``dtc_antenna``.
   * - ``flow/cresco_dtc_lags12/config.mk``
     - ``flow/cresco_dtc/config.mk``
     - The design's and the partition's names, no kept pins, the
       derivative's own scripts named through ``FLOW_OWN``, the partition
       delay, duty-cycle and clock balance settings in place of
       ``FLOW_DUTY_PARTITION``, and a TopMetal1 routing adjustment of 0
       (0.05).
   * - ``flow/cresco_dtc_lags12/clock_trunk.tcl``
     - ``flow/cresco_dtc/clock_trunk.tcl``
     - The partitions are found as blocks that are no kit RAM, not by name.
       The switch's ``clk_b`` register buffers are placed at the mirror
       images of the ``clk_a`` ones.
   * - ``flow/cresco_dtc_lags12/diodes.tcl``
     - ``flow/cresco_dtc/diodes.tcl``
     - The partitions are found as blocks that are no kit RAM.
   * - ``flow/cresco_dtc_lags12/duty_chains.tcl``
     - ``flow/cresco_dtc/duty_chains.tcl``
     - The tree walk and the figures move to ``clock_figures.tcl``. A
       partition pin counts with the signed offset of the partition's
       timing view, and a swap that widens the skew by more than
       ``FLOW_DUTY_SKEW_GROWTH`` is taken back.
   * - ``flow/cresco_dtc_lags12/groups.tcl``
     - ``flow/cresco_dtc/groups.tcl``
     - The partitions are found as blocks that are no kit RAM. The macros'
       soft halo blockages are taken off before the first placement.
   * - ``flow/cresco_dtc_lags12/outline.tcl``
     - ``flow/cresco_dtc/outline.tcl``
     - The partition's abstract is found among the LEFs as the one block
       that is no kit RAM.
   * - ``flow/cresco_dtc_lags12/pins.tcl``
     - ``flow/cresco_dtc/pins.tcl``
     - No kept pins. The partitions are found as blocks that are no kit
       RAM. Each side's channelizer pins stand at an even pitch in the
       order of the partition pins behind them, and the west pins keep to
       the south strip's own edge.
   * - ``flow/cresco_dtc_lags12/post_cts.tcl``
     - ``flow/cresco_dtc/post_cts.tcl``
     - The partition delay and clock balance steps are added, the duty-cycle
       swaps always run, and the ungated-leaves step is left out.
   * - ``flow/cresco_dtc_lags12/power.tcl``
     - ``flow/cresco_dtc/power.tcl``
     - The partitions' grid takes every partition master that the top
       holds, not ``dtc_antenna`` by name.
   * - ``flow/cresco_dtc_lags12/top_timing_view.tcl``
     - ``flow/top_timing_view.tcl``
     - The view's cell and library take the level's name, not
       ``cresco_dtc``.

Two of the derivative's top scripts are new but carry parts of release
1.3's. ``clock_figures.tcl`` reads the sinks' arrival and distortion through
the partition's timing view as the clock ECO does (``eco/lane_clock.tcl``,
*PARTITION VIEW*, *TREE* and *MEASURE*), with the tree walk of
``flow/cresco_dtc/duty_chains.tcl``. ``clock_balance.tcl`` runs the ECO's
sizing rounds (*SIZES* and *BALANCE*) as a flow step. ``partition_delay.tcl``
and the memory wrapper ``rtl/dtc_sram_1p_512x32.sv`` are new, the wrapper
tying the macro's delay and self-test inputs as the other wrappers do. The
derivative's sign-off configurations, design descriptions and test cases
are its own files and are not counted as forks.

Release 1.3
-----------

Release 1.3 is a clock ECO of the top on release 1.2's routed database,
which leaves the partition and every other cell of the top where they
are. It takes back the lane clock's margins that release 1.2's area
recovery spent (design review rows W1 to W3, X1 to X7). Five tree stages
of the top change size, the switch's ``clk_b`` register buffers stand at
the mirror images of the ``clk_a`` ones, and twelve delay cells give back
the hold that the changes took. Skew across partitions and top falls from
0.542 to 0.349 ns and mode matching at the ADC port registers from 53 to
1 ps, with distortion 32 ps, the narrowest pulse +0.027 ns and power and
area as in release 1.2 (run record *Clock ECO of the top (release 1.3)*).
``make`` still builds release 1.2 from the checkout, byte for byte as its
release run did (``make check-release-1.2``), and the ECO starts from it
(``eco/``, ``make final-release-1.3``).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit
``99865ea`` on a clean build folder, gave SIGNOFF PASS for the partition
(31 checks), release 1.2's top (32) and the release 1.3 top
``cresco_dtc_eco`` (32), with ``frozen`` (on release 1.2's final DEF for
the ECO), ``goals``, ``record`` and ``lock`` passing, and every project
script passed on both releases' layouts. The sign-off runs with
``--record`` at ``f94f93c`` before it renewed ``runs/signoff.csv`` on the
same layouts. ``make handoff`` then built release 1.3's hand-off views and
their MANIFEST. Excerpts are in ``runs/signoff_release_1_3_LEVEL.txt``
(release 1.2's in ``runs/signoff_release_1_2_LEVEL.txt``, release 1.1's in
``runs/signoff_release_1_1_LEVEL.txt``, release 1.4's derivative in
``runs/signoff_release_1_4_LEVEL.txt``, and the current release's in
``runs/signoff_LEVEL.txt``).

A later clean run of ``4fc021f`` failed in one project script, which
exited 141 on a report summary cut short under ``pipefail`` after its
simulation had passed. With every such summary fixed, ``make signoff
SIGNOFF_FLAGS=--release`` at commit ``b2deaf6`` on an empty build folder
passed again in 67 minutes: SIGNOFF PASS at all three configurations (31,
32 and 32 checks), every script passing, and ``make check-release-1.3``
finding release 1.3 byte for byte as released (run record *Rate-change
script exit 141 in a passing run*, run r13-5).

The flow's duty-cycle swap step (``flow/cresco_dtc/duty_chains.tcl``)
keeps review W1's error, since release 1.2 must rebuild byte for byte. The
ECO counts the partitions with the right sign, and the derivative's top,
the next new layout of a top, takes the fix into its flow. Release 1.2's
partition is release 1.3's.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures from its release run, release 1.3's from its own.
The README gives release 1.3's goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top timing at sign-off, setup / hold
     - +0.609 / +0.037 ns
     - +0.699 / +0.043 ns
   * - flat timing, hold
     - +0.036 ns
     - +0.049 ns
   * - lane-clock skew across partitions and top, slow
     - 0.542 ns
     - 0.349 ns
   * - mode matching at the ADC port registers, slow
     - 53 ps (review row W2)
     - 1 ps
   * - duty-cycle distortion, slow, func_a / func_b
     - 39 / 40 ps
     - 32 / 32 ps
   * - power on the bench's workload, chip
     - 106.02 mW
     - 106.04 mW
   * - power of the top's own clock tree
     - 3.60 mW
     - 3.62 mW
   * - top cell area
     - 478,788 um2
     - 478,887 um2
   * - mutants caught at the top, of 30
     - 26
     - 28

The partition's utilization fell from 52.8% in release 1.1 to 51.7% in
release 1.2, still within the plan's 53 +- 2% at the kept outline.

Power and area against release 1.1
----------------------------------

From the sign-off power tables (workload run, func_a, typical corner),
split by ``make power-breakdown``, and the sign-off area figures. The
top's columns are its own cells and SRAMs, and the chip adds four
partitions. Release 1.3's ECO moves the chip's power from 106.02 to
106.04 mW (the top's own clock tree from 3.60 to 3.62 mW) and the top's
cell area from 478,788 to 478,887 um2.

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - clock tree (buffers, switch, gates), mW
     - 5.305
     - 3.428
     - 6.672
     - 3.593
   * - flops clocked every cycle, mW
     - 10.905
     - 9.935
     - 11.389
     - 4.437
   * - gated flops, mW
     - 0.809
     - 0.864
     - 0.449
     - 0.593
   * - logic, mW
     - 3.245
     - 3.236
     - 0.344
     - 0.311
   * - repair cells and port buffers, mW
     - 0.610
     - 0.570
     - 1.057
     - 0.961
   * - SRAMs, mW
     - 5.929
     - 5.930
     - 0.268
     - 0.268
   * - total, mW
     - 26.80
     - 23.96
     - 20.18
     - 10.16
   * - chip, mW
     -
     -
     - 127.40
     - 106.02
   * - cell area, um2
     - 334,436
     - 325,013
     - 494,489
     - 478,788

The flops that hold through a frame now draw 0.1 to 0.9 uW where they drew
5 to 6 uW, and the partition's clock leaves draw a quarter as much. Of the
area, a first layout of release 1.2 (330,473 and 496,614 um2) took back in
tree, hold and repeater cells most of what the shared ties, the clock
leaves and the synthesis had given. The second layout found the cause of
each class: ties of the memories' pins parted by the router's repairs, a
scan enable timed at half the period in the flow, hold cells on the
partition's RAM inputs, hold padding on the top's global routes, repeaters
on every long net where the RAMs' inputs alone needed them, and repairs
that bought slack the top did not need (run record *Power and area
recovery*).

Cells by cause
--------------

From the routed layouts (``make cell-census``, fill cells left out),
release 1.1 against release 1.2, with the plan's first estimates of 17,000
cells a partition and 11,000 at the top. Release 1.3's top adds the ECO's
twelve delay cells, which the census counts under logic (6,755, total
17,741). Its partition is release 1.2's.

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - logic
     - 12,612
     - 12,819
     - 6,205
     - 6,743
   * - flops
     - 2,811
     - 2,811
     - 5,666
     - 5,666
   * - clock gates
     - 25
     - 34
     - 46
     - 64
   * - clock switch and test muxes
     - 0
     - 0
     - 11
     - 11
   * - clock tree
     - 479
     - 641
     - 1,001
     - 1,086
   * - port buffers
     - 130
     - 130
     - 310
     - 309
   * - setup repair
     - 1,386
     - 450
     - 1,064
     - 1,030
   * - hold repair
     - 140
     - 209
     - 492
     - 236
   * - electrical repair
     - 156
     - 605
     - 1,881
     - 1,260
   * - antenna diodes
     - 13
     - 23
     - 545
     - 550
   * - tie cells
     - 724
     - 356
     - 1,681
     - 774
   * - tied inputs for each tie cell
     - 3.77
     - 7.67
     - 3.42
     - 7.42
   * - total
     - 18,476
     - 18,078
     - 18,902
     - 17,729
   * - estimate
     - 17,000
     - 17,000
     - 11,000
     - 11,000

The tie ratio is counted on the routed DEFs: 2,731 tied inputs in the
partition and 5,746 at the top, of which 366 and 997 are memory pins. The
logic includes the trees that the flow builds by place for the scan enable
and a reset (partition 404 and 63 buffers, top 804 and 113). The top's
flops include the four dump receivers' 2,560 (plan, *Scan and clock
gating*) and the twelve spare flops, and every flop without a reset takes
a tie cell on its reset pin, since every flop of the kit has one. The four
partitions and the top come to 90,041 routed cells in release 1.2 (90,053
in release 1.3), and 74,378 synthesized, against about 79,000.

The derivative's cells are in the README's table for it and in the run
record *First synthesis of the twelve-lag derivative*.

Building an earlier release
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - what it builds or checks
   * - ``make release-1.1``
     - Release 1.1 from its commit ``75755e3`` in a work tree of its own
       under ``build/release_1_1/``, with its own flow. Its top builds
       release 1.0 in a nested work tree and applies the functional ECO of
       the clock switch. Its final DEFs are the starts of both levels'
       ``[frozen]`` tables.
   * - ``make check-release-1.1``
     - Release 1.1's final DEFs and netlists against the release 1.1 run's
       digests in ``runs/release_1_1_layouts.txt``, byte for byte, and its
       GDS equal but for the dates of its records.
   * - ``make release-pins``
     - The pins that release 1.2 keeps (``flow/LEVEL/release_pins.txt``),
       written from release 1.1's DEFs.
   * - ``make release-1.0``
     - Release 1.0 alone.
   * - ``make final-dtc_antenna``, ``make final-cresco_dtc``
     - The base's levels from the checkout: release 1.5's now, release
       1.2's (release 1.3's partition) up to release 1.4.
   * - ``make check-release-1.2``
     - Both rebuilt levels against the release 1.2 run's digests
       (``runs/release_1_2_layouts.txt``).
   * - ``make final-release-1.3``
     - The clock ECO of release 1.3 (``eco/lane_clock.tcl``) on the top
       that ``make final-cresco_dtc`` builds, into
       ``build/release_1_3/cresco_dtc``, beside links to the partition's
       final files.
   * - ``make eco-checks``
     - The project's checks of the top on the ECO, into
       ``build/release_1_3/checks``, with release 1.3's clock limits.
   * - ``make eco-pause-leave``
     - The residual window measured on the ECO top.
   * - ``make check-release-1.3``
     - Release 1.3's synthesized netlists, final DEFs and netlists against
       its release run's digests (``runs/release_1_3_layouts.txt``). ``make
       signoff`` ran it up to release 1.4.

The targets from ``make check-release-1.2`` to ``make check-release-1.3``
belong to the checkout up to release 1.4. Release 1.5 lays out the base
anew, so release 1.2's layouts are no longer rebuilt, and release 1.3's
clock ECO (``eco/``, ``signoff/cresco_dtc_eco.toml``) stays in the tree
outside the build. All of them run in a checkout of commit ``2300382``,
the last before release 1.5, with that commit's ``make signoff``.

The run records *Functional ECO of the clock switch (release 1.1)*, *Power
and area recovery* and *Clock ECO of the top (release 1.3)* give the later
releases' changes.
