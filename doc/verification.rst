Verification
============

The design is verified by the top-level testbench (its notes list
its runs), by the sign-off command at both levels, and by the project's own
checks below, which cover targets that the sign-off command does not
measure.

Equivalence
-----------

Three checks compare netlists with each other or with the RTL, and they
prove different things.

* The sign-off command's equiv check compares each level's final netlist
  with the synthesized one, register by register, and fails on any point
  that it cannot decide.
* The sign-off command's rtl check compares the final netlist with the
  RTL, register by register. A register whose next state it cannot prove
  is not a failure: it rests on 64 random runs of 20,000 cycles, and the
  check says so in a note.
* The project's equivalence job (``tools/equivalence.sh``) proves a netlist
  of the flow equal to the RTL with the equivalence tool of the tool notes.
  Registers may be matched freely, so its compare points are the outputs
  and the pins of the memories and partitions, and it passes only on a
  full proof: an undecided point fails the job. ``make equivalence-LEVEL``
  runs it on the placed netlist (``build/LEVEL/placed.v``), and ``make
  equivalence-final-LEVEL`` on the routed and filled netlist
  (``build/LEVEL/final.v``), with fill, decap and antenna diode cells and
  the top's spare cells taken off. ``make signoff`` runs the final netlists'
  job at both levels.

Every check holds ``scan_en`` low and leaves the scan outputs out. The
sign-off command also holds ``test_mode`` low at the top, and the job
leaves it free. With four clocks at the top the job does not look for
glitches on clocks and resets.

.. list-table::
   :header-rows: 1

   * - check
     - netlist against
     - ``dtc_antenna``
     - ``cresco_dtc``
   * - sign-off equiv
     - synthesized netlist
     - full proof, 2,811 registers
     - full proof, 5,656 registers
   * - sign-off rtl
     - RTL
     - not a full proof: 143 of 8,931 compare points rest on random
       cycles (below)
     - full proof, 5,656 registers
   * - ``equivalence-LEVEL`` (placed)
     - RTL
     - full proof, 573 compare points, 7 s
     - no placed netlist
   * - ``equivalence-final-LEVEL``
     - RTL
     - full proof, 573 compare points, 63 to 113 s
     - full proof, 2,019 compare points, 5 to 6 s

All rows are from the release 1.1 layouts. The sign-off rows are the
release 1.1 run's (``make signoff SIGNOFF_FLAGS=--release`` on commit
``8563fd5``). The job's rows come from ``make equivalence-final-LEVEL``
with ``FLOW_THREADS=4`` on copies of that run's final netlists, which
``make check-release-1.1`` shows equal to what ``make release-1.1``
builds, with the RTL of release 1.1, and the partition's placed netlist
of the same run went through ``make equivalence-dtc_antenna``. Each job
ran twice, on four threads beside other runs, so the times are a range.
The top of release 1.1 has no placed netlist of its own, since it is an
ECO on release 1.0's routed top. ``make test-equivalence-final`` ties the
D input of ``SCRATCH`` bit 5 low in a copy of the top's final netlist, and
the job fails on it as it must.

The 143 points that the rtl check leaves to random cycles are the
partition's FIR product registers of lanes 0 and 1
(``g_lane[0].u_fir.products[0]`` to ``[5]`` and
``g_lane[1].u_fir.products[0]`` to ``[5]``, 142 bits) and bit 7 of
``g_lane[1].u_fir.filtered``. The job's full proof on the partition
covers them through every output and memory pin that they reach, so on
the release 1.1 layouts no point rests on random cycles alone.

On release 1.2's first layouts (``make signoff`` at ``7a319f3``) the
sign-off rtl check left 145 of the partition's 8,931 compare points to
random cycles, again the FIR products, and on its released layouts (the
release run at ``8e16cac``) it leaves 139, and passes at the top. The job
proves both final netlists in full on eight threads (on the released
layouts partition 7 s, top 5 s; 91 s and 6 s on the first), so these
points have a full proof at sign-off too.

Reset and scan checks
---------------------

Two of our own checks cover what the sign-off command does not: that no
control output is unknown after the resets, and that every scan chain shifts
through its full length. Both run in the simulator with the kit's cell and
SRAM models, in four states and without specify blocks, and finish in
seconds.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` runs ``tests/xcheck/cresco_dtc_xcheck_tb.sv`` on the RTL and
on the netlists of both levels. Every register starts at X. All four clocks
run from time zero at their nominal periods, every input is held at a
defined value, and the ADC inputs change every cycle. Both resets are
asserted together for 100 ns, the specification's minimum, and released.
The bench then runs 42 us in mode A, which takes it past the first frame
boundary, and ends with a shift test.

.. list-table::
   :header-rows: 1

   * - output
     - checked
     - sampled
   * - ``reg_ack``
     - never X or Z
     - every falling edge of ``clk_hk``
   * - ``reg_rdata``
     - never X or Z while ``reg_ack`` is high, and equal to the reset value
       of registers that have one
     - with each acknowledge
   * - ``chan_valid``
     - never X or Z
     - every falling edge of ``clk_a``
   * - ``chan_data``
     - never X or Z in a valid word from the 264th after the lane reset on
     - every falling edge of ``clk_a``
   * - ``scan_out``
     - never X or Z in shift, after 600 scan cycles have filled every chain
     - 64 falling edges of ``scan_clk``

The check starts 1 ns into the reset, since every asynchronous clear acts
within a nanosecond (plan, *Minimum reset lengths*). A lane read is held on
the register port through the reset, so that it is sampled in the first
cycle after the release. The host then reads housekeeping, top and partition registers with
known reset values, writes and reads back ``SCRATCH`` and one
``CORR_SHIFT``, and polls ``STATUS``. An access that is not acknowledged
within 400 cycles fails, and so does a lane with fewer than 663 valid words,
or a ``FRAME_COUNT`` still at zero at the end. For the shift test both
resets are asserted again, ``test_mode`` rises while the lane clock is held
low by the housekeeping reset, and ``scan_en`` follows the release.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - ``rtl``
     - the top's RTL
   * - ``dtc_antenna_synth``
     - the top's RTL with ``build/dtc_antenna/synth.v``
   * - ``dtc_antenna_placed``
     - the top's RTL with the stitched ``build/dtc_antenna/placed.v``
   * - ``cresco_dtc_synth``
     - ``build/cresco_dtc/synth.v`` with ``build/dtc_antenna/synth.v``
   * - ``cresco_dtc_placed``
     - both stitched netlists, run when ``XCHECK_VIEWS`` names it

``XCHECK_VIEWS`` selects the views. ``XCHECK_PLUSARGS`` passes
``+run_us=N`` for another window, or ``+power_up_ns=N`` to run the clocks
from X with both resets inactive for N ns before they are asserted.

Scan shift flush
~~~~~~~~~~~~~~~~

``make scan-flush-dtc_antenna`` runs ``tests/scan/dtc_antenna_scan_tb.sv`` on
the flow's last netlist after stitching (``build/dtc_antenna/placed.v``). The
bench holds ``scan_en`` at 1 and the resets inactive, and clocks ``lane_clk``
at 40 ns. Each chain gets 0011 repeated, at a phase of its own, followed by
a marker of two zeros, three ones, the chain number in eight bits and a
zero. The output bit of every cycle n from n = L on must equal the input
bit of cycle n - L, where L is the chain's length in ``scan_chains.txt``,
and the chain's own marker must leave it exactly L cycles after it went in. A cut
chain shows X, a chain crossed with another gives the other's marker, and a
length that the report does not match gives a mismatch. A report that lacks
a chain or lists one past the last fails too, and so does a length over 600.

``make scan-flush-cresco_dtc`` does the same through all 35 chains of the
stitched top, with ``test_mode`` at 1 so that ``scan_clk`` drives every
tree. The partition's report gives chains 0 to 23 at four offsets and the
top's report chains 24 to 34. ``SCAN_NETLIST_dtc_antenna`` and
``SCAN_NETLIST_cresco_dtc`` point both targets at later netlists.

We first ran the flush in Verilator with cells from the kit's Liberty read by
Yosys. It gave the same result on the partition, but building the top took
143 s, so the check runs in the simulator. A trial with half of the
partition's flops moved behind six zero-delay buffers passed in both, so
neither loses a bit behind a buffer tree of that depth.

Planted faults
~~~~~~~~~~~~~~

``make xcheck-faults`` and ``make scan-flush-faults-dtc_antenna`` plant
faults in scratch copies under ``build/checks/`` and pass only when the
check fails on every one. ``tests/faults/xcheck_corr_shift_reset.patch``
takes the reset off the partition's ``CORR_SHIFT`` register, and
``tests/faults/netlist_fault.py`` cuts or swaps scan connections in a
netlist, or ties the resets of chosen flops inactive. The reset check gets
the patched RTL and a partition netlist whose sample counter has no reset,
which leaves ``reg_rdata`` unknown in two reads. A netlist whose active
coefficients of lane 0 had no reset failed the check once, but since the
gated banks take their reset values through their clock gates as well, that
fault shows no unknown and was replaced. The flush gets a netlist with one scan connection cut, one
with the scan inputs of two flops swapped, and a chain report that gives
chain 0 one flop more than it has.

A lost reset on the top's ``chan_valid`` register was tried first and
passed. The lane clock's first edge, from X at power-up, loads the
partition's reset valid into it before the first sample, so that fault
needs a start state other than X to show.

Results
~~~~~~~

The README's tables give release 1.5's figures for both products, from
``make clock-measures`` and ``make flat-timing`` on its layouts, and the
run record *Release 1.5: both products laid out again* gives how the
skew over every sink and the distortion moved over its layout runs. The
partition alone, from its ``lane_clk`` port driven by the sign-off driver
(``sg13g2_buf_4``), slow corner, both modes:

.. list-table::
   :header-rows: 1

   * - partition
     - first sink (ns)
     - first register (ns)
     - first memory pin (ns)
     - last sink (ns)
     - skew, every sink (ns)
     - duty-cycle distortion (ps)
   * - ``dtc_antenna``
     - 1.069
     - 1.069
     - 1.142
     - 1.440
     - 0.372
     - 30
   * - ``dtc_antenna_lags12``
     - 0.953
     - 1.184
     - 0.953
     - 1.394
     - 0.441
     - 35

Every bad input of the top's clock measures failed as it must on release
1.5's layouts (``make test-clock-measures-cresco_dtc``), the early history
RAM with a skew of 1.625 ns from its clock pin at the slow corner.

Make targets
------------

``make ci`` runs the continuous-integration checks and ``make signoff``
the whole sign-off (README). The targets below run one step or check on
its own. In the flow's targets ``LEVEL`` is ``dtc_antenna``,
``cresco_dtc``, ``dtc_antenna_lags12`` or ``cresco_dtc_lags12``. The
project's own checks run on the base's levels, and on the derivative's
with ``PARTITION=dtc_antenna_lags12 TOP=cresco_dtc_lags12
CHECKS_FOLDER=checks_lags12``. The release notes give the targets that
build and check earlier releases.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make cases``, ``make model``
     - The reference model's cases and its loop study.
   * - ``make place-LEVEL``, ``make picture-LEVEL``, ``make
       picture-routed-LEVEL``
     - The flow through global placement, and a picture of the placed or
       the routed level.
   * - ``make equivalence-LEVEL``, ``make equivalence-final-LEVEL``
     - The equivalence job on the placed and on the final netlist against
       the RTL, passing only on a full proof (``make
       test-equivalence-final`` is its bad input).
   * - ``make check-floorplan-LEVEL``, ``make early-LEVEL``
     - The floorplan and scan check on the placed design, and the
       sign-off command's early checks.
   * - ``make function-LEVEL``
     - The sign-off command's lock, design, bench, mutant and coverage
       checks.
   * - ``make final-dtc_antenna``, ``make abstract-dtc_antenna``, ``make
       final-cresco_dtc``
     - The flow to GDS, with the partition's views for the top in between.
   * - ``make eco-LEVEL``
     - The ECO stage on the routed database, which ``make final-LEVEL``
       runs too. It repairs what the extracted wires break and then shares
       the tie cells of the memories' and partitions' pins, which the
       router's repairs gave one each, and passes the database on unchanged
       when neither is needed.
   * - ``make final-dtc_antenna_lags12``, ``make
       abstract-dtc_antenna_lags12``, ``make final-cresco_dtc_lags12
       views-cresco_dtc_lags12``
     - The derivative's flow to GDS and its views.
   * - ``make signoff-scripts``
     - The project's own checks on the final layouts and netlists of both
       products, as ``make signoff`` runs them (``make
       signoff-scripts-base`` for the base alone).
   * - ``make signoff-scripts-lags12``
     - The same on the derivative, into ``build/checks_lags12``.
   * - ``make signoff-rtl-lags12``, ``make bench-faults-lags12``
     - The derivative's checks that need only the RTL, and its bench's bad
       inputs.
   * - ``make bench-faults-active-clock``
     - The bench's ``registers`` and ``test_exit`` runs of both products on
       the RTL, and on three faults in copies of it: ``ACTIVE0`` and
       ``ACTIVE1`` that show the integer delay before the fraction is
       swapped, the lane-clock pulse check left on in test mode, and a
       clock-switch gate without its latch.
   * - ``make xcheck``, ``make scan-flush-LEVEL``
     - The four-state reset check and the scan shift flush.
   * - ``make clock-measures``, ``make flat-timing``
     - The clock tree measures and flat timing (*Running the checks*).
   * - ``make rate-change-netlist``, ``make rate-change-sdf``
     - The 200 rate changes on the routed netlists, with zero delay and
       with the timer's delays at the slow and fast corners.
   * - ``make check-floorplan-final-LEVEL``
     - The floorplan check on the final layout.
   * - ``make test-exit-rtl``, ``make test-exit-sdf``
     - Leaving test mode with every clock running, on the RTL and on the
       timed netlists.
   * - ``make clock-pause-selected``, ``make clock-pause-leave``
     - Sample-clock pauses on the timed netlists.
   * - ``make reset-timed`` (``reset-timed-slow``, ``reset-timed-fast``)
     - ``rst_lane_n`` swept across the setup window of the ``CORR_SHIFT``
       gate latch in each cycle of a ``CORR_SHIFT`` write, on the timed
       netlists of ``RESET_TIMED_TOP_DIR`` and
       ``RESET_TIMED_PARTITION_DIR`` (another build, or the top's ECO, with
       ``RESET_TIMED_OUT`` for a folder of its own).
   * - ``make power-breakdown``
     - Power by class and flops by unit from each level's sign-off power
       table (``scripts/power_breakdown.py``).
   * - ``make cell-census``
     - Cells by cause on the routed layouts.
   * - ``make test-clock-measures-LEVEL``, ``make test-flat-timing``,
       ``make xcheck-faults``, ``make scan-flush-faults-dtc_antenna``,
       ``make rate-change-faults``, ``make rate-change-sdf-faults``,
       ``make test-exit-faults``, ``make clock-pause-faults``, ``make
       reset-timed-faults``, ``make power-breakdown-faults``, ``make
       test-flow-checks-cresco_dtc``
     - The same checks on their bad inputs.

``SIGNOFF_FLAGS=--record`` on ``make signoff`` renews ``runs/signoff.csv``
after a change that moves the main figures.
