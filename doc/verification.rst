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

These are the runs on the current design (``LAGS`` = 10).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - time
   * - ``xcheck`` rtl
     - pass
     - 496 accesses, 2,105 ``reg_ack`` samples, 5,894 ``chan_valid``
       samples of 8 lanes, 5,605 checked ``chan_data`` words a lane,
       64 ``scan_out`` samples, ``FRAME_COUNT`` 1
     - 0.5 s
   * - ``xcheck`` dtc_antenna_synth
     - pass
     - as above
     - 1.5 s
   * - ``xcheck`` dtc_antenna_placed
     - pass
     - as above
     - 1.7 s
   * - ``xcheck`` cresco_dtc_synth
     - pass
     - as above
     - 2.5 s
   * - ``scan-flush-dtc_antenna``
     - pass
     - chains of 468, 468, 468, 468, 468 and 469 flops, each measured at its
       reported length with no mismatch
     - 0.4 s
   * - RTL without the ``CORR_SHIFT`` reset
     - fails
     - ``CORR_SHIFT`` of every partition reads ``000000XX`` with
       ``reg_ack``
     - 0.6 s
   * - partition netlist without the sample counter's resets (commit
       ``ef0d19d``)
     - fails
     - ``reg_rdata`` unknown in two reads
     - 1.5 s
   * - one scan connection cut
     - fails
     - chain 2 gives X from cycle 468 on, no marker
     - 0.3 s
   * - scan inputs of two flops swapped
     - fails
     - chains 1 and 4 differ, chain 4 gives the marker of chain 1 after
       165 cycles
     - 0.4 s
   * - report with chain 0 one flop longer
     - fails
     - chain 0 measured at 468 against 469, 376 mismatches
     - 0.3 s

The rows above ran on the synthesized and placed netlists of the first
placements. On the routed netlists of commit ``6e3bfbd`` (``make signoff``
from a clean checkout) the reset check passes on the RTL and on both levels'
final netlists, and the flush passes through all 35 chains of the top
(the partitions' 24 and the top's 11, the longest of 547 flops) and the
partition's 6.

With ``+power_up_ns=300`` the netlist views pass, but the RTL view stopped
(release 1.2) on the lane-clock pulse check at the partition pins, which saw
a 724-ps phase of the lane clock before the first reset. Unlike the clock
switch's assertion, that check is not held off until the housekeeping
reset; it now stands in the top and starts at the first lane reset, and this
case was not run again.

Rate changes on the netlists
----------------------------

The specification requires 200 rate changes at random phases with no
lane-clock pulse under 3.5 ns, on the RTL and on the netlist. On the RTL the
bench's ``rate_change`` run covers this with the design's own assertions in
the clock switch and at each partition's ``lane_clk`` pin. A netlist has no
such assertions, so ``make rate-change-netlist`` runs the same bench on the
netlists of both levels with a monitor of its own,
``tests/rate_change/lane_clock_monitor.sv``, bound into the bench by
``tests/rate_change/lane_clock_bind.sv``. The bench is not changed.

The run is the bench's ``rate_change`` run. It holds plain changes, a second
``RATE`` write 0 to 11 housekeeping cycles after the first, and ``rst_hk_n``
asserted at 25 steps across the measured length of a change, and it checks
``STATUS``, ``RATE`` and the lane data after every change.

The monitor watches five points of the netlist:

* the switch output, at the output pin of the switch's output gate
  (``u_clock_switch.u_clock_or``), whatever the flow named its net;
* the ``lane_clk`` pin of each of ``u_ant0`` to ``u_ant3``.

From the release of the first housekeeping reset on, it measures every high
and every low phase between two edges at each point. A phase under 3.5 ns,
or an unknown lane clock, is a failure of the bench, so the run does not
print ``BENCH PASS``. At the end the monitor gives the shortest high and low
phase and the number of pulses at each point, and its own verdict
``PULSE PASS`` or ``PULSE FAIL``. The run passes only with both pass lines,
at least 200 changes and all ten phase figures, and fails on a time-out or
a missing netlist.

The netlists run in the simulator with the kit's cell and SRAM models,
without specify blocks and without SDF. The run is therefore a zero-delay
functional simulation. It shows that the switch's logic never lets a short
phase through, but not how the routed tree stretches or narrows a phase.
That is the duty-cycle distortion, which the clock tree measures give. The
netlists are ``RATE_CHANGE_TOP`` and ``RATE_CHANGE_PARTITION``, by default
the routed ``final.v`` of each level, and ``RATE_CHANGE_SEED`` sets the
random phases.

``make rate-change-faults`` shows the check failing. It ties the data input
of the first synchronizer stage of ``u_a_enabled_sync`` and of
``u_b_enabled_sync`` low in a copy of the top's netlist, so that neither
side's enable waits for the other side to be off. Both gates then run at
once during a change, and the output gate passes short phases. The target passes
only when the run fails and the monitor has reported a short phase.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - time
   * - ``rate-change-netlist``, seed 1, routed netlists of both levels
     - pass
     - 200 changes, shortest high and low phase 3.571 ns at the switch
       output and at every ``lane_clk`` pin, 15,176 pulses at each point
     - 22 s
   * - ``rate-change-netlist``, seeds 2 to 4, placed top with the routed
       partition
     - pass
     - as above, with 14,562 to 15,060 pulses
     - 15 s each
   * - ``rate-change-faults``
     - fails
     - a low phase of 1.807 ns at all five points in the first change, 185
       phases under 3.5 ns over the five points, the shortest 0.021 ns, and
       the bench's output words 3.787 ns apart (placed top)
     - 4 to 9 s

The first row is the run on the routed layouts of commit ``7d53896``; on
those of commit ``6e3bfbd`` the run passed again with the same figures. The
shortest phase is half the period of ``clk_a``, as a zero-delay simulation
gives it.

Rate changes with the layout's delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rate-change-sdf`` runs the same 200 changes on the timing netlists of
both levels, annotated with an SDF that the timer writes from one flat
session of both levels with the routed wires, one session for each of the
slow and fast corners (``scripts/write_sdf.tcl``). The partitions' delays
therefore see the slews of the top's tree. The session reads the mode A
constraints and takes their case analysis off, because both sample clocks
run through the switch, and it writes the arcs that timing leaves out too.
Written with mode A's case analysis, the file gave the b input of the
switch's output gate zero delay, so the script fails when either input of
that gate lacks a rising or falling delay. The cell and SRAM models keep
their specify blocks, the SRAMs are timed at their pins, and the
simulator's summary must show every cell matched and no wire unresolved.
The slow run takes the file's max values and the fast run its min values.
The monitor is the one above, at the switch output and at every
partition's ``lane_clk`` pin.

What the timed run does not check:

* The SDF carries no OCV derates.
* Timing checks run and are written to a report, but their notifiers are at
  rest, so a violation changes no register. They are expected on the
  synchronizers, on the ADC port registers while the bench changes its
  sample clock, and next to a reset at a random phase. The timer covers
  the paths within one clock.
* The bench's check that ``chan_valid`` falls within 0.5 ns of the lane
  reset and its check of the interval between output words assume zero
  delay, so their failures are listed and not judged (more than four of
  the first still fail the run).
* The monitor sees the lane clock at the partitions' pins, not at the
  registers inside them, where the clock tree measures and flat timing's
  pulse width judge it.

``make rate-change-sdf-faults`` makes the fall delay of the tree buffer that
drives ``u_ant2``'s and ``u_ant3``'s ``lane_clk`` 0.3 ns longer in the fast
corner's file. It passes only when the run fails with a short low phase at
``u_ant2`` that is at least 0.25 ns below ``u_ant0``'s.

On the layouts before the edge-matched clock (commit ``9ad3780``) the slow
run failed: every ``clk_a`` low phase at the partitions' pins was 3.454 ns,
a distortion of 117 ps against the clock tree measures' 116 ps without
derates. The fast run passed with 3.524 ns.

.. list-table::
   :header-rows: 1

   * - run
     - switch output, shortest high / low (ns)
     - ``lane_clk`` pins, shortest high / low (ns)
     - result
   * - ``rate-change-sdf``, slow
     - 3.549 / 3.593
     - 3.592 / 3.550
     - pass
   * - ``rate-change-sdf``, fast
     - 3.562 / 3.580
     - 3.583 / 3.559
     - pass
   * - ``rate-change-sdf-faults``, fast, fall +0.3 ns
     - 3.562 / 3.580
     - u_ant2, u_ant3: 3.883 / 3.259; u_ant0, u_ant1: 3.583 / 3.559
     - fails as it must

Each timed run takes about two minutes on four threads. The figures are
from the layouts that the sign-off run below reports.

Clock switch hazards
--------------------

Two runs cover the clock switch's hazards that a zero-delay simulation
cannot show, both on the timing netlists with the timer's SDF of the
rate-change run at slow (max) and fast (min).

* ``make test-exit-sdf`` leaves ``test_mode`` with every clock running and
  both resets released, after a real shift of the housekeeping chain has
  loaded the rate select and the pending rate, over 1,564 points a corner:
  the whole ``clk_hk`` period in 250-ps steps, 10-ps steps around the
  edges where the release 1.0 race sits, and 16 x 16 phases of the sample
  clocks. It judges both gates' ``GCLK``, the lane-clock monitor at the
  switch output and the four ``lane_clk`` pins, and ``STATUS`` and ``RATE``
  within 32 ``clk_hk`` cycles. ``+test=test_exit`` of the bench does the
  same at zero delay on the RTL through the ports, with the rate written
  in test mode (run record *Test-mode exit with clocks running*).
* ``make clock-pause-selected`` pauses the selected sample clock across
  the fall of its presence flag, with the restart swept in 10-ps steps
  around the moment when release 1.0 cleared the enable, and judges the
  timing checks at the gate latches and the enable flops as well as the
  lane-clock monitor. ``make clock-pause-leave`` does the same while the
  switch leaves the paused clock, and keeps the plan's residual window
  as a listed miss (run record *Sample-clock pauses on the timed netlists
  (U3)*).

Both fail on release 1.0. The timing checks' notifiers are at rest, as in
the rate-change run, and a latch in setup violation takes the old or the
new enable in the kit's model, so the judgement at the latch is the
timing check itself. ``make test-exit-faults`` and ``make
clock-pause-faults`` give each run a bad input.

Lane reset in a CORR_SHIFT write
--------------------------------

``make reset-timed`` covers row V2 of the design review on the timing
netlists with the timer's SDF at slow (max) and fast (min), which the
target writes for the netlists that it is given (``RESET_TIMED_TOP_DIR``
and ``RESET_TIMED_PARTITION_DIR``, by default ``build/cresco_dtc`` and
``build/dtc_antenna``, so that another release or an ECO of the top can be
run). A calibration write finds the lane clock's arrival at the latch of
partition 0's ``CORR_SHIFT`` gate, the reset's arrival at its enable and
the write's lane cycles. ``rst_lane_n`` then falls so that the reset
reaches the enable in 10-ps steps across the latch's setup window, from
60 ps before the setup limit of the SDF to 60 ps past its hold limit, in
every lane cycle of a ``CORR_SHIFT`` write, and stays low for 100 ns while
the host holds its request.

The interface note has no row for a lane reset that meets a lane write.
From what it gives, ``CORR_SHIFT``, a host register, must hold the old or
the written value in reset, and the held write must be served after the
release, so that ``CORR_SHIFT`` reads the written value once acknowledged.
Each point checks both, and every flop of the top and of the partition that
was known before it must still be known. Where the enable fell inside the
latch's window, the dump of the next complete frame must match the bench's
correlator model. The sweep puts the enable's fall into the latch's window
on purpose, so the latch's own setup and hold checks there are the case
under test: they must fire in at least one point, and only where the enable
fell within 10 ps of the window. A timing check at the bank's flops, or at
the latch anywhere else, a phase of the bank's gated clock or of the lane
clock under 3.5 ns, and any other failure of the bench fail the run.

On release 1.2's released netlists every readback, bank value and dump
passes at both corners (660 points at the slow corner, 510 at the fast
one), and the latch's setup check fires in 8 points (slow) and 3 (fast),
inside its window, where the kit's latch model takes the old or the new
enable. The run passes; the run record *Lane reset in a CORR_SHIFT write
on the timed netlists (V2)* gives the figures and what is left unchecked,
the runt itself among it. ``make reset-timed-faults`` gives the bank's flops the lane
reset in a copy of the partition netlist, and the run fails on the bank's
value in reset. The run takes about 5 min at the slow corner and 3 min at
the fast one, on four one-thread simulations, so it runs in ``make
signoff`` and not in CI.

Clock tree and flat timing checks
---------------------------------

The sign-off command times each level alone, with the partitions at the top
seen through their timing views. Two of our own checks cover what it does not
measure: the lane clock tree across both levels, and timing with the
partitions' netlists in place of their views. Both read the routed databases
that the flow leaves in ``build/``, build nothing, and fail on any input that
is missing or can't be read.

Each check runs one timer session for every mode and corner, as sign-off does,
with the level's sign-off constraints and clocks propagated. The session
reads the cell and memory views of its corner and the flow's extracted wires
(``final.slow.spef``, ``final.spef`` for typical, ``final.fast.spef``). At
the top, both levels' netlists are linked with the hierarchy kept, and the
partition's wires are read below each of ``u_ant0`` to ``u_ant3``. A partition
alone is read from its routed DEF.

Clock tree measures
~~~~~~~~~~~~~~~~~~~

The lane clock is measured from its sample-clock port, ``clk_a`` in func_a
and ``clk_b`` in func_b, to every sink that it clocks. The sinks are the
registers and memory clock pins of the top and of all four partitions, since
the partitions are timed flat. The partitions' ``lane_clk`` pins are reported
as well, but they are not sinks.

Every figure is taken from the late arrival of the rising edge, relative to
the edge at the port, unless the table says otherwise. The late arrival
carries the 5% derate of the constraints, so each figure is about 5% above
the nominal one.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is formed
     - limit
     - corners
   * - insertion
     - latest arrival over all registers and memory clock pins
     - 5.1 ns
     - every corner, both modes
   * - skew
     - latest arrival over all registers and memory clock pins, less the
       earliest arrival over the registers
     - 0.6 ns
     - every corner, both modes
   * - duty-cycle distortion
     - largest difference between the rising and the falling arrival at one
       register or memory clock pin
     - under 60 ps
     - slow, both modes
   * - mode matching
     - largest difference between the func_a and the func_b arrival at one
       ADC port register
     - 150 ps
     - every corner

A memory clock pin may be clocked earlier than the registers, since the read
path binds (see the plan, *Clock tree*). It therefore counts at the late end
of the skew and not at the early end. The ADC port registers are found from
the ports: every ADC input must reach registers of ``u_adc_capture`` alone,
and the same registers must be found in both modes. Duty-cycle distortion is
reported at the typical and fast corners too, for information.

The partition alone is measured from its ``lane_clk`` port, for information.
It gives the partition's own insertion and skew, which the top's tree must
match.

Flat timing
~~~~~~~~~~~

The flat check times the top with every partition in place, in func_a, func_b
and shift at the slow and fast corners, with the top's sign-off constraints.
Setup and hold slack count every check type of the timer (setup, hold,
recovery, removal and clock gating), and the check fails on negative slack in
any session. The worst slack of the paths through the partitions' ports is
reported in its own columns, since each level's sign-off run times those
paths only against the port budgets.

Each session also reports the narrowest clock pulse at any clock pin
against the constraints (the lane clock's 3.5 ns high and low in func_a and
func_b) and the cells' own limits, and fails on a negative slack. The
sign-off command judges the pulse at each level alone, and at the top it
times the partitions by their timing views, so the pulse at the
partitions' registers, driven from the top's tree, is judged here.

The paths from and to the top's own ports are reported but not judged. Their
budgets count from the mean clock arrival over all registers of a clock, and
in the flat session the partitions' registers are among them, so the
reference moves away from the one that the top's sign-off run uses with its
port skew check. The session reports them first and then sets them false for
the rest of its own run. The project's constraints are not changed.

The hand-off netlists leave out the antenna diodes of the routed layouts,
whose pins the extracted wires name. The sessions therefore read
``final_timing.v`` of each level, written by the flow from the final
database with the diodes kept and only fill and decap cells left out, and
any warning of the timer fails the session.

Running the checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - sessions
     - output in ``build/checks/timing/``
   * - ``make clock-measures-cresco_dtc``
     - 2 modes x 3 corners, flat
     - ``clock/cresco_dtc.txt`` and one table of sinks for each session
   * - ``make clock-measures-dtc_antenna``
     - 2 modes x 3 corners, the partition alone
     - ``clock/dtc_antenna.txt``
   * - ``make flat-timing``
     - 3 modes x 2 corners, flat
     - ``flat/flat_timing.txt``, with the worst 20 setup and hold paths and
       the worst port paths of each session
   * - ``make test-clock-measures-cresco_dtc``, ``test-clock-measures-dtc_antenna``,
       ``test-flat-timing``
     - the checks on their bad inputs
     - ``faults/``

A session that fails, warns or writes no result leaves no table of its own,
and the summary then fails on the missing table. A session of the partition
takes about a second and one of the top a few seconds.

Bad inputs
~~~~~~~~~~

Each check must fail on the following inputs, with the failure given, and
the same check on the good inputs must not show that failure. The damage
files in ``tests/cases/timing_checks/`` are read at the end of a session,
after the constraints. The other cases are planted by the test targets.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - failure
   * - ``late_switch.tcl``: the switch's output gate at 3 ns
     - clock measures, top
     - insertion
   * - ``slow_partition_branch.tcl``: the driver of ``u_ant2/lane_clk`` at
       1.5 ns
     - clock measures, top
     - skew
   * - ``late_b_side.tcl``: the b side's clock gate at 1 ns
     - clock measures, top
     - mode matching
   * - ``uneven_edges.tcl``: the output gate slow on its rising output only
     - clock measures, top
     - duty-cycle distortion
   * - the partition's wires missing
     - clock measures, top
     - missing input
   * - ``stopped_partition_clock.tcl``: the partition's first clock stage
       held at 0
     - clock measures, partition
     - a sink without arrival
   * - the partition's DEF missing
     - clock measures, partition
     - missing input
   * - one session's table with a field cut off
     - clock measures, partition
     - unreadable row
   * - ``slow_load_strobe.tcl``: the first cell behind ``u_ant1``'s
       ``load_strobe`` at 9 ns
     - flat timing
     - negative setup slack
   * - ``uneven_edges.tcl``: the output gate slow on its rising output only
     - flat timing
     - negative pulse-width slack
   * - the partition's netlist left out
     - flat timing
     - the partition does not link
   * - the top's wires missing
     - flat timing
     - missing input

Results
~~~~~~~

Figures from ``make signoff`` on a clean checkout of commit ``6e3bfbd``
(runs route-13 and route-15). The partition alone, from its ``lane_clk``
port driven by the sign-off driver (``sg13g2_buf_4``), in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - first register (ns)
     - last sink (ns)
     - first memory pin (ns)
     - skew (ns)
     - duty-cycle distortion (ps)
   * - slow
     - 1.217
     - 1.314
     - 0.452
     - 0.097
     - 58
   * - typical
     - 0.756
     - 0.820
     - 0.281
     - 0.064
     - 38
   * - fast
     - 0.491
     - 0.540
     - 0.182
     - 0.049
     - 21

Behind the partition's clock gates (``sg13g2_slgcp_1``) the falling edge
comes up to 58 ps early at the slow corner, 13 ps of it from the sign-off
driver at the pin. The top, timed flat with the partitions in place:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - insertion (ns)
     - skew (ns)
     - distortion (ps)
     - mode matching (ps)
   * - func_a slow
     - 2.585
     - 0.211
     - 40
     - 8
   * - func_a typical
     - 1.587
     - 0.115
     - 33
     - 4
   * - func_a fast
     - 1.039
     - 0.074
     - 24
     - 2
   * - func_b slow
     - 2.576
     - 0.211
     - 38
     - 8

Every figure passes its limit. The test mux leaves the falling edge about
40 ps late, so the partitions' pins see +23 to +26 ps at the slow corner,
and the leaves behind clock gates, whose falling edge comes early, and the
others lie either side of zero (run record *Lane clock duty cycle*). Flat
timing passes in every mode and corner: setup +0.603 ns (func_a, slow),
+2.389 ns (func_b, slow) and +5.817 ns (shift, slow), hold +0.062 ns at the
fast corner, and the narrowest lane-clock pulse has +0.031 ns of slack
(func_a, slow) and +0.047 ns (fast). Every bad input of both checks failed
as it must on the same layouts before the clean run
(``make test-clock-measures-cresco_dtc``, ``make test-flat-timing``).

Make targets
------------

``make ci`` runs the continuous-integration checks and ``make signoff``
the whole sign-off (README). The targets below run one step or check on
its own. In the flow's targets ``LEVEL`` is ``dtc_antenna``,
``cresco_dtc``, ``dtc_antenna_lags12`` or ``cresco_dtc_lags12``. The
project's own checks run on release 1.3's levels, and on the derivative's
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
     - The project's own checks on the final layouts and netlists of
       releases 1.2 and 1.3, as ``make signoff`` runs them.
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
