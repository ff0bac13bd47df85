Functional ECO of the clock switch (release 1.1)
=================================================

Release 1.1 changes ``dtc_clock_switch`` (design review rows U2 to U8) on
release 1.0's routed top, without laying the top out again. No tool
computes a functional patch, so the flow takes it in three steps (stage
*patch* of ``flow/patch.mk``, ahead of the ECO and finish stages):

#. ``make release-1.0`` builds both levels from a work tree of the release
   commit ``cbad00f`` with its own flow. Its DEF and netlists came out byte
   for byte equal to the released ones, and its GDS differs only in the
   dates of its records.
#. ``scripts/eco_cones.py`` reads release 1.0's final netlist and the new
   RTL's synthesized netlist, matches registers by name, and compares each
   register's next-state and reset cones, and each input of a hand cell or
   partition, over their matched leaves. Every cone is first simulated on
   4,096 random vectors, and a cone that differs there counts as changed.
   A cone that agrees is then proved over every input pattern if it has
   at most 16 leaves, or as a decision diagram if it has at most 96 and the
   diagram stays under 50,000 nodes, and a cone that either proof finds
   different counts as changed. A cone that neither proof can take (more
   than 96 leaves, or a diagram that outgrows its nodes) and that agrees on
   the random vectors counts as changed only if the two netlists' cones
   read different leaves. With the same leaves, or with more than 2,000
   leaves (or 200,000 nets searched) so that the leaves are not compared
   at all, it counts as unchanged and is not patched. Doubt about such a
   cone therefore does not patch more: its proof is left to the sign-off
   command's equiv and rtl checks on the patched netlist.
#. ``flow/eco_patch.tcl`` copies the changed cones into the routed
   database, sweeps the cells left without a load, adds the spare cells of
   ``flow/spare_cells.tcl``, places the new cells in free sites beside the
   switch with every other cell locked, repairs the new nets' limits,
   routes the changed nets again, checks antennas and fills the emptied
   sites again. It fails if any cell of the start moved, or if the router
   or the antenna check leaves a violation.

The partition is not touched. Its own flow gives release 1.0's layout again
(``make check-partition-release``: DEF byte for byte, GDS but for its dates).

The patch
---------

Eleven registers changed: ``want_a`` and ``want_b`` (next state and reset),
both enables and the four flops of the want synchronizers (reset), and in
the register port ``rate_select`` and the read-data bits 2 and 3
(``switch_busy`` and ``active``), whose cones read the switch. Fifteen
registers are new (the hold, the select synchronizer, the sequencer's step
and target, the four clears and the complements' synchronizer), and the old
enable synchronizer of ``clk_hk`` (four flops) is gone.

.. code-block:: text

   patch: 11 registers changed, 15 new, 4 removed, 65 gates from the new netlist
   cells: 228 added (81 from the patch, 132 spare, 14 by the electrical repair, 1 antenna diodes), 41 removed (4 of them registers), 0 moved or lost
   fill: 179 fill cells taken out, 303 placed again with the prefix ECO_FILL_
   routing: 166 nets routed again, 0 DRC violations, 0 antenna violations, 0 antenna rounds
   setup WNS 0.596 ns (slow), 3.065 ns (fast), TNS 0.00 ns (slow); hold WNS 0.216 ns (slow), 0.063 ns (fast), TNS 0.00 ns (fast)

The ``clk_hk`` tree had no leaf with room for all thirteen new housekeeping
registers under the kit's fanout limit of 8, so the patch adds one copy of
a leaf buffer on the same parent net for five of them. The ECO stage found
nothing to repair afterwards and passed the database on unchanged.

For release 1.1 the sign-off command's ``[frozen]`` table compared the
final top with release 1.0's final DEF and kept ports, pins, pin order,
outline and placement, and its ``except`` list named the 41 removed cells
with the reason. Release 1.2 replaces that table with one on release 1.1's
final DEF.

.. list-table::
   :header-rows: 1

   * - figure of ``frozen``
     - value
   * - cells_added
     - 227
   * - cells_removed
     - 41
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 313

The command counts 227 added cells where the patch's summary counts 228,
and 313 rerouted nets where the patch counts the 166 nets whose wires it
took off: the router also moved wires of neighbouring nets. The
release 1.1 run (``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of ``8563fd5``, with release 1.0 rebuilt from its commit) gave the
same five figures, and ``frozen`` passed all six items.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, sign-off (ns)
     - +0.730
     - +0.723
   * - hold WNS, sign-off (ns)
     - +0.090
     - +0.090
   * - cells of the top (placed, fill aside)
     - 18,715
     - 18,902
   * - flat timing func_a, setup / hold (ns)
     - +0.603 / +0.062
     - +0.596 / +0.063
   * - lane-clock insertion, skew, slow (ns)
     - 2.585, 0.211
     - 2.591, 0.214
   * - mode matching, slow / typical / fast (ps)
     - 8 / 4 / 2
     - 4 / 3 / 2
   * - duty-cycle distortion, func_a / func_b, slow (ps)
     - 40 / 38
     - 40 / 39

No clock figure moved by more than 5 ps except mode matching, which fell
from 8 to 4 ps at the slow corner, within its limit of 150 ps. The ECO
rerouted nets beside the switch at the south edge, where the sample-clock
wires run, but we did not trace the cause of the 4 ps. Flat shift-mode
setup fell from +5.817 to +5.523 ns, and we did not trace which path moved.

Not checked by the patch step itself: the new leaf buffer's effect on the
``clk_hk`` tree, which the sign-off command's clock checks and the
project's clock measures cover; and 154 cones that agreed on the random
vectors but were too large for either proof and were counted as unchanged
(``unchanged_random`` in ``patch.cones``, beside 12,286 proved over every
pattern and 741 by decision diagram). In the release 1.1 run the sign-off
command's equiv check proved all 5,656 registers' next states of the
patched top equal to the new synthesized netlist, and its rtl check proved
them equal to the RTL, with no point left to random cycles.
