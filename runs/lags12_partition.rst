Twelve-lag partition from synthesis to its views
=================================================

``dtc_antenna_lags12`` is laid out anew at ``e5f96a8``: ``make
final-dtc_antenna_lags12`` and ``make abstract-dtc_antenna_lags12``, 8
threads. Its first synthesis gave 17,438 cells (3,159 registers) and
294,247 um2 of cells. The outline script adds 45,854 um2 for the scan
flops and the base's measured growth of 1.09 for tree and repair, and the
two RAMs (189,447 um2), and divides by 0.53. With the rule
W = 1.5 H + 313.5 um the die is 1,436.16 x 748.44 um (core
1,428.48 x 740.88 um), at 52.9% planned. The coarse delay RAM stands MX at
the south-west corner and the 256x64 dump store R0 at the north-east
corner. The pins follow the base's rules, 27 south, 107 north and
``lane_clk`` alone at the middle of the east edge, and scan stitching gave
six chains of 526 and 527 flops.

Runs
----

* lags12-part-1: placement at 0.354 ns short (ideal clocks), on the lag
  accumulators' sums behind ``u_correlator.level_line``, each of which now
  feeds 24 accumulators. The repairs after the tree closed it (+0.216 ns).
  The global route left one track over on one Metal4 edge in the correlator
  at (1044.0, 540.0), under the TopMetal1 VDD strap at x = 1045.6 um, where
  the stacked vias from the rails to TopMetal1 take Metal4 tracks.
* lags12-part-2: a placement density of 0.56 (from 0.60) spread the
  correlator. The overflow moved to one track under the next VDD strap,
  at (1101.6, 302.4) against the strap at 1106.1 um, so the cause is the
  via stacks and not the density. Setup at global route went from +0.254 to
  +0.363 ns.
* lags12-part-3: the Metal4 adjustment is 0.10 (from 0.15), since the via
  stacks already take the share of Metal4 that the adjustment kept free
  beside every TopMetal1 strap. The global route had no overflow. The
  router's violations went from 136 to 0 in six passes, with no antenna
  violation. The flow's ECO stage found nothing to repair and shared 398 tie
  cells of the RAM pins.

.. code-block:: text

   GRT-9038 Overflow: 1 tracks on 1 gcell edges       (part-1, part-2)
   Total   611590   124639   20.38%   0 / 1 / 1          (part-2, Metal4)
   Total   626829   124628   19.88%   0 / 0 / 0          (part-3)
   final: setup WNS 0.171 ns (slow), hold 0.040 ns (fast), utilization 52.5 %

.. list-table::
   :header-rows: 1

   * - figure
     - part-1
     - part-2
     - part-3
   * - placement setup WNS / TNS (ns)
     - -0.354 / -4.83
     - 0.000 / 0
     - 0.000 / 0
   * - global route setup / hold (fast) (ns)
     - +0.254 / +0.099
     - +0.363 / +0.073
     - +0.362 / +0.101
   * - overflow
     - 1 track, 1 edge
     - 1 track, 1 edge
     - 0
   * - final setup / hold (ns), utilization
     - \-
     - \-
     - +0.171 / +0.040, 52.5%

Checks on the routed partition
------------------------------

* ``signoff run signoff/dtc_antenna_lags12.toml --only slack,electrical``:
  slack 57 of 57 and electrical 28 of 28 passed, setup +0.250 ns and hold
  +0.046 ns by the sign-off's extraction. An early run on the placed DEF had
  passed lock, sdc, constrained and exceptions.
* ``make check-floorplan-dtc_antenna_lags12`` and
  ``check-floorplan-final-dtc_antenna_lags12``: 3,342 checks pass on both,
  51.4% placed and 52.5% routed.
* The timing views are written one corner a session with that corner's
  libraries alone: ``dump_valid`` leaves 0.785 ns after the clock in the
  fast view, 1.211 ns in the typical one and 1.964 ns in the slow one. The
  base's views are written the same way (release 1.3's fast view: 0.701 ns
  against 1.736 ns slow).
* Alone, the partition's lane-clock tree spreads its registers over 0.145 ns
  at the slow corner with 56 ps of distortion, its RAM clock pins 0.26 ns
  ahead of the first register (``make clock-measures`` on the derivative).

Not run here: the whole sign-off, the final netlist's equivalence and the
scan flush.
