Lane clock duty cycle
=====================

On the signed-off layouts of commit ``9ad3780`` the lane clock's falling
edge reached the registers up to 130 ps after the rising one at the slow
corner (``make clock-measures``), against the plan's 60 ps. A ``clk_a``
phase is 3.571 ns, so the low phase at those registers was about 3.44 ns,
under the specification's 3.5-ns pulse. With the pulse now constrained in
func_a and func_b, the timer showed it too::

  dtc_antenna, sign-off slack, func_a slow (partition alone)
  u_load_receiver.g_lane[0].active_coefficients[27]$_DFF_PN0_/CLK (high)  3.5000  3.4887  -0.0113 (VIOLATED)

  flat timing, func_a slow (both levels in one session)
  u_ant3/u_load_receiver.g_lane[1].u_word0_gate.u_cell/CLK (low)         3.5000  3.4356  -0.0644 (VIOLATED)

Cause
-----

We traced the rising and falling arrival, slew and load at every pin from
``clk_a`` to the leaves, and recomputed each stage from the kit's
slow-corner Liberty at those slews and loads. The recomputed stages agree
with the timer within 2 ps. The distortion is the sum of each stage's
falling delay less its rising one:

.. list-table::
   :header-rows: 1

   * - stage (commit ``9ad3780``)
     - load
     - falling less rising (ps)
   * - sign-off driver at the ``clk_a`` port (``sg13g2_buf_4``)
     - 70 fF
     - -12
   * - clock gate (``sg13g2_lgcp_1``)
     - 3 fF
     - -26
   * - switch OR (``sg13g2_or2_2``)
     - 3 fF
     - +78
   * - test mux (``sg13g2_mux2_2``), trunk's first 240 um
     - 49 fF
     - +67
   * - trunk and branch buffers (``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 24 to 128 fF
     - +16
   * - partition tree, ungated leaves
     - 24 to 136 fF
     - about +3
   * - partition tree, behind a clock gate (``sg13g2_slgcp_1``, then
       ``sg13g2_buf_4`` and ``sg13g2_buf_1``)
     - 9 to 44 fF
     - down to -87

The OR and mux cells delay their falling edge 40 to 70 ps more than their
rising one, and more under load. In the trees, ``sg13g2_buf_4`` gives the
falling edge 20 to 42 ps less than the rising one at every slew and load,
``sg13g2_buf_1`` up to 79 ps less, and the clock gate 30 ps less at 0.02 pF
and over 40 ps less at 0.05 pF. ``sg13g2_buf_8`` and ``sg13g2_buf_16`` stay
within 2 to 8 ps. So the leaves spread over about 100 ps inside the trees,
and the switch and mux moved the whole spread 120 ps late.

Attempts
--------

Each attempt was judged on the routed database with ``make clock-measures``
before any sign-off run. Attempts 1 to 3 ran in a scratch copy of commit
``b569331`` and were not committed as such.

.. list-table::
   :header-rows: 1

   * - attempt
     - distortion, slow (ps)
     - skew, slow (ns)
     - kept
   * - before (``9ad3780``)
     - 130 (leaves +0 to +130; partition alone 87)
     - 0.35
     - \-
   * - 1. drive: an ``sg13g2_buf_4`` right behind the test mux, inserted
       before the tree
     - 85 (typical 76, fast 46)
     - 0.36
     - no: the mux still delays its falling edge, and the buffer pays part
       of it back only because it is itself uneven
   * - 2. matched edges: switch OR as a NAND of inverted gated clocks, test
       mux as two NAND stages with an ``sg13g2_buf_8`` driver, trees as
       before
     - 158 (leaves -158 to -7; the mux's output at -28)
     - 0.36
     - in part: the switch and mux became edge-neutral, but the trees'
       own distortion then showed alone
   * - 3. trees from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only, at both
       levels, with attempt 2
     - 71 (leaves -71 to +41; partition alone 58)
     - 0.36
     - in part: the capture row's balancing delay, eight lightly loaded
       ``sg13g2_buf_8``, added +8 ps a stage
   * - 2 and 3, tuned: the top's trees also take ``sg13g2_inv_8`` and
       ``sg13g2_inv_16``, and the mux's NAND stages are sized
       (``sg13g2_nand2b_2``, then ``sg13g2_nand2_1``) to leave +38 ps,
       which centres the leaves behind gates (about -55) and the others
     - 40 (func_b 38; typical 33, fast 24; partition alone 58)
     - 0.21
     - yes

The first try of attempt 2 gave 194 ps because the placed switch group
took only the rows that span the die's middle by 50 um, so the mux's driver
landed 700 um north of its NAND stages and the NAND drove 118 fF. The group
now takes every row that holds the axis with 10 um either side, which
includes the central channel's rows.

The trial of attempt 1 in the last session lost 0.41 ns of setup in the
flow. Repeated here, it gave the same -0.412 ns, and the failing path is a
data path in the lane bus (``u_lane_bus.request_addr_q[15]`` to
``u_lane_bus.ref_shift[0]``), where an ``sg13g2_buf_1`` came out of detailed
routing driving 0.22 pF with a 1.41-ns slew. Global route had estimated the
same path at +0.94 ns. The clock was not the cause. Such nets are now
repaired by the ECO stage on the routed database (``flow/eco.tcl``).

A NAND-based select was first written with an inverter for each mux's
select. Synthesis merged the two muxes' equal inverters into one, which
the placed group could not find, so the muxes now pass their own clock
through ``sg13g2_nand2b_2`` with the select on its inverted input.

The flow constraints leave ``test_mode`` free, and the timer then inferred
a clock gating check on the NAND that passes ``scan_clk`` (-17 ns of hold
against the scan clock's falling edge). ``test_mode`` changes only with
the clocks stopped, so that check is disabled in the flow constraints.
The sign-off modes hold ``test_mode`` by case analysis and see no such
check.

Results
-------

Layouts of the tuned attempt. ``make signoff`` on a clean checkout of
commit ``6e3bfbd`` rebuilt the same layouts (the top's DEF byte for byte),
gave SIGNOFF PASS at both levels and passed every project script:

.. list-table::
   :header-rows: 1

   * - figure
     - before (``9ad3780``)
     - after
   * - distortion, slow / typical / fast (ps)
     - 130 / 99 / 61
     - 40 / 33 / 24
   * - partition alone, slow (ps)
     - 87
     - 58
   * - insertion, last sink, slow (ns)
     - 2.91
     - 2.59
   * - skew, slow (ns)
     - 0.35
     - 0.21
   * - mode matching, slow (ps)
     - 19
     - 8
   * - pulse-width slack, partition sign-off, slow (ns)
     - -0.011
     - +0.014
   * - pulse-width slack, flat timing, func_a slow (ns)
     - -0.064
     - +0.031
   * - setup / hold, top route (ns)
     - +0.770 / +0.067
     - +0.603 / +0.062
   * - setup / hold at sign-off, partition and top (ns)
     - +0.635 / +0.061, +0.788 / +0.061
     - +0.730 / +0.058, +0.730 / +0.090
   * - rate changes with the timer's SDF, shortest low phase at the
       ``lane_clk`` pins, slow (ns)
     - 3.454 (fails)
     - 3.550

The partition alone is measured from the sign-off driver at its pin
(``sg13g2_buf_4``), which itself gives the falling edge 13 ps less. At the
top the partition's pin is driven by the trunk's ``sg13g2_buf_8``.

The sign-off command times the top with the partition's timing view, so
its pulse-width check at the top sees only the top's own clock pins. The
pulse at the partitions' registers, driven from the top, is judged by flat
timing (``make flat-timing``), which now reports the narrowest pulse in
every mode and corner and fails on a negative slack, and by the clock
measures.
