Reset and scan checks
=====================

Two of our own checks cover what the sign-off command does not: that no
control output is unknown after the resets, and that every scan chain shifts
through its full length. Both run in the simulator with the kit's cell and
SRAM models, in four states and without specify blocks, and finish in
seconds.

Four-state reset check
----------------------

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
----------------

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
--------------

``make xcheck-faults`` and ``make scan-flush-faults-dtc_antenna`` plant
faults in scratch copies under ``build/checks/`` and pass only when the
check fails on every one. ``tests/faults/xcheck_corr_shift_reset.patch``
takes the reset off the partition's ``CORR_SHIFT`` register, and
``tests/faults/netlist_fault.py`` cuts or swaps scan connections in a
netlist, or ties the resets of chosen flops inactive. The reset check gets
the patched RTL and a partition netlist whose active coefficients of lane 0
have no reset. The flush gets a netlist with one scan connection cut, one
with the scan inputs of two flops swapped, and a chain report that gives
chain 0 one flop more than it has.

A lost reset on the top's ``chan_valid`` register was tried first and
passed. The lane clock's first edge, from X at power-up, loads the
partition's reset valid into it before the first sample, so that fault
needs a start state other than X to show.

Results
-------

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
   * - partition netlist without the active coefficient resets of lane 0
     - fails
     - 22,420 unknown samples, ``chan_data`` of lanes 0, 2, 4 and 6 X from
       valid word 264 on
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

The top's bench was run on ``build/cresco_dtc/synth.v``, whose chains 24 to
34 are not stitched, with the stitched partitions and a stand-in report for
the top's chains. Chains 0 to 23 passed
through the top's test clock mux, and chains 24 to 34 failed with a constant
output, as they must. The flush has not run on a stitched top yet.

With ``+power_up_ns=300`` the netlist views pass, but the RTL view stops on
the partition's own ``lane_clk_phase`` assertion, which sees a 724-ps phase
of the lane clock before the first reset. Unlike the clock switch's
assertion, it is not held off until that reset.
