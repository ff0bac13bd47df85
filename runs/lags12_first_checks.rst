Project scripts on the twelve-lag derivative's first layouts
============================================================

We ran the project's own scripts on the derivative's first routed levels,
the partition of *Twelve-lag partition from synthesis to its views* and the
top of *Twelve-lag top and its lane clock*, with ``make
signoff-scripts-lags12`` (results in ``build/checks_lags12``). The scripts
are release 1.3's, run with the derivative's module names, the 36 scan
chains of its top and the specification's clock limits. The layouts still
change, so the figures below are a first reading and not the sign-off's.

Results
-------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``check-floorplan-final-LEVEL``
     - pass: partition 3,342 checks (utilization 52.5%), top 103,368
   * - ``equivalence-final-LEVEL``
     - pass: both final netlists proved equal to the RTL (7.3 s and 5.0 s)
   * - ``clock-measures``
     - pass: insertion 2.929 ns, skew 0.333 ns, mode matching 13 ps,
       distortion 46 ps, all at slow
   * - ``flat-timing``
     - pass: func_a setup +0.171 ns (slow), hold +0.040 ns (fast), pulse
       width +0.024 ns (func_a, slow)
   * - ``scan-flush-LEVEL``
     - pass: 6 chains of 526 and 527 flops, 36 chains at the top (135 in
       the housekeeping chain, 543 and 544 in the lane chains)
   * - ``xcheck``
     - pass on the RTL and both final netlists
   * - ``rate-change-rtl``, ``rate-change-netlist``
     - pass: 200 changes, shortest lane-clock phase 3.571 ns
   * - ``rate-change-sdf``
     - fast passes, slow fails on output words (below); the shortest
       lane-clock phase is 3.532 ns at slow and 3.550 ns at fast
   * - ``test-exit-rtl``, ``test-exit-sdf``
     - pass: 48 exits on the RTL, 1,564 at each corner on the timed
       netlists (3.552 ns at the switch, 3.532 ns at ``lane_clk``)
   * - ``clock-pause-selected``
     - fast passes, slow fails on output words
   * - ``reset-timed``
     - fast passes (480 points, 4 dumps), slow fails on output words
   * - ``cell-census``
     - partition 20,303 cells against 17,700 planned, top 19,149 against
       12,800
   * - ``power-breakdown``
     - not run: the derivative has no sign-off power run yet

Output words at the slow corner
-------------------------------

The timed runs at slow fail the top bench's own output checks, not the
lane-clock monitor:

.. code-block:: text

   BENCH FAIL at 451.246 ns: chan_valid is 11111011 at edge 3 after the lane reset, expected high from edge 3 on
   BENCH FAIL at 6043.432 ns: lane 3 output 716: chan_data 0x40, expected 0x60 (delay 0, fraction 0)
   rate_change: the bench failed on more than the lane clock and its zero-delay checks

The bench compares ``chan_data`` and ``chan_valid`` at the falling edge of
the sample clock, 3.571 ns after the rising edge in mode A. The timer puts
two port paths of the new top past that point at slow:

.. code-block:: text

   PORT chan_data[29] arrival 3.794 slack 2.824
   PORT chan_valid[2] arrival 3.783 slack 2.835

These meet the specification's 2.9-ns output delay with 2.8 ns to spare,
so the layout breaks no limit. Release 1.3's latest channelizer port was at
3.45 ns, ahead of the falling edge, which is why its timed runs passed. The
fast corner's outputs all arrive before 3.571 ns.

Either the layout brings the channelizer ports ahead of the falling edge
again, as release 1.3 did, or the bench compares output words in timed runs
where the channelizer takes them. The three failing runs stay as they are
until one of the two is done.
