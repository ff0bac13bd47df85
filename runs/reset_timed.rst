Lane reset in a CORR_SHIFT write on the timed netlists (V2)
===========================================================

Release 1.2 gates the clock of every register bank. A lane reset asserted
within the gate latch's setup time before a rising lane-clock edge changes
the enable of a gate whose enable the reset clears, and the gated clock can
then pass a runt. Every such bank is cleared by the same reset or loaded
again before it is read, except ``CORR_SHIFT``, which only ``rst_hk_n``
resets. Its gate's enable falls when ``rst_lane_n`` clears ``request`` in
the cycle of a ``CORR_SHIFT`` write. This is row V2 of the design review.
The zero-delay RTL has no setup window, so we ran the case on the routed
netlists with the timer's SDF and the timing checks reported.

Expected outcome
----------------

The interface note has no row for a lane reset that meets a lane write, so
the outcome follows from what it says elsewhere.

* ``CORR_SHIFT`` is a host register, which a lane reset alone leaves as it
  is (interface note, *Lane registers*). In reset it must therefore hold the
  value from before the write or the written one, and nothing else.
* A lane access is not acknowledged while ``rst_lane_n`` is low, and one
  that the host holds is served once the lane reset has passed its
  synchronizer (interface note, *Where requests meet*). The held write is
  served again after the release, so ``CORR_SHIFT`` must read the written
  value once the write is acknowledged.
* The correlator requantizes each lane with the shift in force (plan,
  *Arithmetic*), so the next dump must match the model with the written
  value.

The run
-------

The bench ``tests/reset_timed/reset_timed_tb.sv`` drives ``cresco_dtc`` at
its ports with the top bench's host and lane models, and binds in the
lane-clock monitor of the rate-change run. ``tools/reset_timed.sh`` writes
the probes from the netlists: the pins of partition 0's
``u_regs.u_shift_gate`` latch (``sg13g2_slgcp_1``), the six flops of its
bank in register order, and every flop of the top and of ``u_ant0`` for
the unknown check. It reads the latch's setup and hold limits for a falling
``GATE`` from the SDF of the corner.

``clk_a`` runs at 7.142 ns and ``clk_hk`` at three lane periods
(21.426 ns, below 50 MHz), so every write meets the lane clock at the same
phase and its cycles fall at the same lane edges. Every clock edge and
every reset is placed at whole ps from time zero. A calibration first
writes ``CORR_SHIFT`` of partition 0 without a reset, which gives the
write's lane cycles (from the request to the acknowledge) and the edge at
which the bank loads. A second write with ``rst_lane_n`` asserted just
after the enable rises gives the reset's delay to the latch's ``GATE`` pin.

Each point then writes the other of 0x25 and 0x52 (which differ in all six
bits) and asserts ``rst_lane_n`` so that the reset reaches the enable at a
set offset from the latch's rising edge of one cycle of the write. In the
cycle where the enable is high, that is where the enable falls. The sweep
runs from 60 ps before the setup limit to 60 ps past the hold limit, in
10-ps steps, in every cycle of the write. The reset stays low for the
plan's 100 ns and is released between two edges, and the host holds its
request throughout. Each point checks:

* the bank just after the swept edge and at the end of the reset, where it
  must hold the old or the written value;
* ``CORR_SHIFT`` read back after the write's acknowledge, against the
  written value;
* every flop of the top and of ``u_ant0`` that was known before the point,
  which must still be known;
* where the enable fell inside the latch's window, the dump of frame 1
  after the release, against the bench's correlator model (frame 0 holds
  the first words after a reset, which the interface leaves unspecified).
  Each simulation without such a point compares the dump after its last
  point instead.

The verdict takes the SDF annotation, the bench's checks (less the
zero-delay check that ``chan_valid`` falls within 0.5 ns of the reset,
allowed within 10 ns of an assertion), every high and low phase of the
bank's gated clock (3.5 ns at least), the monitor at the switch output and
the four ``lane_clk`` pins, the coverage of the window (20 ps beyond both
limits), and the timing checks at the latch and at the bank's flops. The
points are shared out among four one-thread simulations.

Release 1.2
-----------

Inputs were release 1.2's released netlists and extracted wires (the
release run at ``8e16cac``), by ``make reset-timed`` with
``RESET_TIMED_TOP_DIR`` and ``RESET_TIMED_PARTITION_DIR`` pointing at that
build, at commit ``97a661d``. The target writes the SDF of both corners
for those netlists, the same files as the rate-change run's.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (max)
     - fast (min)
   * - lane clock at the latch's clock pin, from ``clk_a``
     - 2,085 ps
     - 839 ps
   * - ``rst_lane_n`` at the partition's pin, at ``request``, at the
       latch's ``GATE``
     - 2,589, 4,365, 4,780 ps
     - 1,011, 1,695, 1,846 ps
   * - latch window of a falling enable (SDF setup and hold)
     - -201 to -122 ps
     - -71 to -41 ps
   * - offsets swept at the latch
     - -270 to -60 ps, 22 steps
     - -140 to 20 ps, 17 steps
   * - ``rst_lane_n`` at the port, before the latch's edge
     - 5,050 to 4,840 ps
     - 1,986 to 1,826 ps
   * - lane cycles of the write, edge at which the bank loads
     - 30, edge 11
     - 30, edge 10
   * - points
     - 660
     - 510
   * - bank at the loading edge: old value / written value
     - -270 to -130 ps / -120 to -60 ps
     - -140 to -50 ps / -40 to 20 ps
   * - bank in reset: old / written / other
     - 257 / 403 / 0
     - 180 / 330 / 0
   * - readback mismatches, flops lost to X
     - 0, 0
     - 0, 0
   * - next dumps compared, mismatches
     - 8, 0
     - 4, 0
   * - setup checks fired at the latch (the case under test)
     - 8 points, offsets -200 to -130 ps
     - 3 points, offsets -70 to -50 ps
   * - timing checks at the bank's flops
     - 0
     - 0
   * - shortest phase of the bank's gated clock (high)
     - 3.523 ns
     - 3.564 ns
   * - shortest phases at the ``lane_clk`` pins (high / low)
     - 3.560 / 3.582 ns
     - 3.575 / 3.567 ns
   * - time of the four simulations side by side
     - 283 s
     - 178 s

.. code-block:: text

   reset_timed: at the edge of the enable cycle the bank kept its value for offsets -270 to -130 ps (15 points) and took the written one for -120 to -60 ps (7 points)
   reset_timed: readback, bank in reset or lost flops failed in 0 points; timing checks at the latch or the bank in 8 points
   reset_timed: point 249 cycle 11 offset -200 ps, enable at -200 ps, bank old at the edge: $setup at u_ant0.u_regs.u_shift_gate.u_cell, limit 201 ps, short by 1 ps, at 73512220 ps
   reset_timed: 8 next dumps compared, 0 failed
   reset_timed: the latch's checks fired in 8 points, the case under test

Every enable fell within 1 ps of its planned offset, and in the other 29
cycles the reset met no change of the enable. No write was acknowledged before its
reset, so every point ended with the write served again, and every
readback and dump matched. The setup check at the latch fires over the
SDF's window to the 10-ps step: 80 ps wide at the slow corner and 30 ps at
the fast one, once in each ``CORR_SHIFT`` write. That is the case under
test, so the verdict requires it in at least one point and only where the
enable fell within 10 ps of the window, and fails on any timing check at
the bank's flops, of which there were none. The first verdict of the run
(commit ``97a661d``) failed on the latch's checks themselves; the report
of ``ad9fae1`` judged the same logs again and passes. The kit's latch model
takes either the old or the new enable inside the window, so the
simulation shows a full pulse of the gated clock or none. A real latch can
pass a runt or go metastable there, and what the six flops then hold is
not simulated. The write served again after the release rewrites them in
any case, which is the argument of row V2.

The other timing checks (13,862 rows at the slow corner) are reported but
not judged. Most are at the coarse-delay RAMs, their address registers and
``chan_valid``, whose inputs the reset changes at a random phase, as in the
rate-change run. The whole target, with the SDF session of each corner,
took 7 min 56 s on four threads beside other work.

Bad input
---------

``make reset-timed-faults`` moves the reset pin of the bank's six flops
from the host reset to the lane reset (``request``'s) in a copy of the
partition netlist, and runs four points of the write's first cycle at the
fast corner in one simulation of four threads (2 min 33 s). The bank then
reads zero in reset at every point, and the check fails as it must:

.. code-block:: text

   reset_timed: point 0 cycle 0 offset -200 ps: the bank held 0x00 in reset, 0x25 before and 0x52 written
   reset_timed: FAIL, readback, bank in reset or lost flops failed in 4 points
   reset-timed-faults: a bank cleared by the lane reset fails the check on its value in reset

The SDF annotation stays complete with the moved pins, so the fault runs
timed.

Failed or unchecked
-------------------

* The latch model cannot show the runt itself; at the latch the run
  judges only where its timing checks fire.
* Partition 0 alone, mode A alone. The other partitions share the netlist
  but not the top's reset and clock branches. No point with ``clk_b``.
* One phase of ``clk_hk`` against the lane clock, fixed by the three-period
  ratio. Other phases move the write's cycles but not the latch's window.
* The dump follows only the points whose enable fell inside the window,
  and one point of each simulation that had none (12 dumps in all); every
  other point is judged on the bank and the readback alone. A dump costs
  two frames, 61 us of simulated time.
* The SDF files carry no OCV, and no typical corner was run.
* ``rst_hk_n`` in a ``CORR_SHIFT`` write was not run here. It resets the
  bank, so no value is kept.
