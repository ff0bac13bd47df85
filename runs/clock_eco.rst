Clock ECO of the top (release 1.3)
==================================

Release 1.2's area recovery spent most of the lane clock's margins in the
top's tree: skew across partitions and top 0.542 ns at the slow corner
against 0.6, and mode matching at the ADC port registers 53 ps against
150, where release 1.1 had 0.214 ns and 4 ps. Design review rows W1 to W3
give the causes. Release 1.3 takes the margins back by an ECO on release
1.2's routed top, which leaves the partition and every other cell of the
top where it is.

How the ECO runs
----------------

Release 1.2's RTL, bench, constraints, flow and sign-off configurations are
unchanged, so ``make final-cresco_dtc`` builds release 1.2's top again, and
``make check-release-1.2`` holds both levels to the release run's digests
(``runs/release_1_2_layouts.txt``: DEF and netlist byte for byte, GDS but
for the dates of its records). ``make final-release-1.3`` (``eco/eco.mk``)
then runs ``eco/lane_clock.tcl`` on the top's final database in a folder of
its own, ``build/release_1_3/cresco_dtc``, and the flow's own finish after
it. The script:

#. extracts the routed top as the flow's ECO stage does, and times the lane
   clock in mode A at the slow corner, with the functional modes' 3.5-ns
   pulse limit added in the session;
#. walks the tree from the lane clock's drive to every register, memory
   clock pin, clock gate and partition ``lane_clk`` pin. A partition pin
   counts for its registers' earliest and latest arrival and for their
   distortion through the partition's slow timing view (the clock-tree
   delays behind the pin at the pin's slew, scaled by the constraints' 5%
   late derate, which the view leaves out and the partition's cells take in
   flat timing). That is the signed offset of W1;
#. balances the tree one change a round. Each round tries the next size up
   for every tree cell on the way to the four latest sinks and the next
   size down on the way to the four earliest, and keeps the change that
   lowers the skew plus half the spread between the 50 latest and 50
   earliest sinks the most, by at least 3 ps. A change is not taken if a
   sink's distortion goes beyond 30 ps or further beyond it than it
   started (clock gates up to the worst gate's start), if a pin on either
   side of the cell goes over 0.25 ns of slew (or over its own slew
   before), if the narrowest pulse narrows, or if hold at the fast corner
   falls under 0.045 ns or its start. Hold is judged with the sign-off's
   0.05 ns at the RAM clock pins, where the flow adds 0.1 ns. A larger cell
   that has no room in place may move up to 15 um to free sites. That is
   W3;
#. moves the two buffers of the switch's own ``clk_b`` registers to the
   nearest free sites to the mirror images of the ``clk_a`` buffers about
   the gates' common edge (W2). The ``clk_b`` pin net's load fell from
   0.071 to 0.042 pF, against 0.047 pF on ``clk_a``;
#. routes the nets of every changed cell again, extracts, and times the two
   sides' arrival at the switch's output gate, whose B input is about 7 ps
   slower than its A input; the gate's inputs are swapped only where that
   brings the sides closer;
#. gives back hold: every endpoint whose hold slack at the fast corner the
   changes took below its start or 0.12 ns gets a delay cell in front of
   it (``sg13g2_buf_1`` or the smallest ``sg13g2_dlygate4sd*_1`` that
   restores it without taking setup at the slow corner under 0.3 ns),
   placed into free sites with every other cell locked, and its nets are
   routed (review X2);
#. fills the emptied sites, extracts again and fails on any setup, hold,
   slew, capacitance or fanout violation at either corner, any router DRC
   or antenna violation, as the flow's ECO stage does, and on skew over
   0.40 ns, mode matching over 10 ps or a narrower pulse than at the start
   (review X4).

The run
-------

``make final-release-1.3`` at commit ``b70bc34``, 8 threads: the ECO took
19 s and the finish with the GDS merge 13 s.

.. code-block:: text

   before: skew 0.543 ns (2.322 to 2.865), worst distortion +45 ps, latest at u_lane_bus.return_data_q\[2\]$_DFF_P_/CLK, earliest at u_ant0/lane_clk
   before: narrowest pulse 0.0256 ns over the limit, hold 0.0361 ns at the fast corner
   round 0: clkbuf_1_0_0__00476_ sg13g2_buf_8 to sg13g2_buf_16, skew 0.468 ns (2.327 to 2.795), worst distortion +45 ps
   round 1: clkbuf_8_6__f__00476_ sg13g2_buf_4 to sg13g2_buf_8, skew 0.398 ns (2.327 to 2.724), worst distortion +45 ps
   round 2: clkbuf_leaf_0__00476_ sg13g2_buf_4 to sg13g2_buf_2, skew 0.388 ns (2.336 to 2.724), worst distortion +45 ps
   round 3: clkbuf_leaf_1__00476_ sg13g2_buf_4 to sg13g2_buf_2, skew 0.360 ns (2.363 to 2.723), worst distortion +45 ps
   round 4: clkbuf_1_0_0__00518_ sg13g2_buf_16 to sg13g2_buf_8, skew 0.359 ns (2.364 to 2.723), worst distortion +45 ps
   round 5: no change on the way to u_adc_capture.ref_q\[3\]$_DFF_P_/CLK or u_ant0/lane_clk lowers the cost
   pin nets: clk_a_registers34343 stays at 1384.80 um, clk_b_registers34345 at 1393.44 um 166.32 um above the pins, 3.78 um from the mirror image
   pin nets: clk_a_registers34344 stays at 1379.52 um, clk_b_registers34346 at 1398.24 um 189.00 um above the pins, 0.48 um from the mirror image
   7 tree cells resized or moved, 11 nets to route
   mode matching: 3 ps by the estimate, 17 ps with the output gate's inputs swapped
   hold: 12 endpoints below their start or 0.120 ns after the changes, 12 delay cells added
   router: 0 DRC violations, 0 antenna violations
   timing: setup WNS 0.617 ns (slow), 3.124 ns (fast); hold WNS 0.157 ns (slow), 0.049 ns (fast); failing: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout
   after routing: skew 0.350 ns (2.381 to 2.731), worst distortion +44 ps
   after routing: narrowest pulse 0.0266 ns over the limit, hold 0.0494 ns at the fast corner, mode matching 3 ps by the estimate

The latest sinks were the band's register bus (``u_lane_bus``) behind a
``sg13g2_buf_4`` that the duty-cycle swaps had put on its balancing chain,
and the ADC capture row behind a chain of ``sg13g2_buf_8``. The branch
that leaves the trunk for the capture row and the band
(``clkbuf_1_0_0__00476_``) and the bus's ``sg13g2_buf_4`` stage grew a
size; the two partition pin leaves (``clkbuf_leaf_0`` and
``clkbuf_leaf_1``) became ``sg13g2_buf_2``, which brings the partitions'
registers 41 ps later; and the estimator's gated trunk went a size down.
The capture row's chain has no room to grow in place, and a stage of its
branch that could have grown would have loaded its input net beyond the
slew bound, so the round-5 stop is the row's ``ref_q`` registers against
the partitions' earliest registers.

The delay cells went in front of the scan inputs of the dump receivers,
the bus's return register and the estimator, and in front of two data
inputs of the coefficient RAM:

.. code-block:: text

   hold at u_lane_bus.u_coef_table.u_macro/A_DIN[25] 0.0506 ns, bound 0.0879 ns, eco_hold_035844 sg13g2_dlygate4sd1_1 gives 0.1232 ns
   hold at g_dump[0].u_receiver.store_q[10]$_DFF_P_/SCD 0.0909 ns, bound 0.1200 ns, eco_hold_135845 sg13g2_buf_1 gives 0.1313 ns
   hold at u_estimator.u_envelope.power_low_q[6]$_DFF_P_/SCD 0.1179 ns, bound 0.1200 ns, eco_hold_1135855 sg13g2_buf_1 gives 0.1559 ns

The first layout of the ECO, without the hold step, signed off at +0.0247 ns
of hold on ``store_q[10]`` (sign-off's extraction, fast corner), where the
flow's extraction read +0.091 ns.

Figures before and after
------------------------

Release 1.2 from its release run; release 1.3 from ``make eco-checks`` on
the layout above. Clock figures are flat across both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.3
   * - insertion, slow / typical / fast (ns)
     - 5.1
     - 2.92 / 1.78 / 1.15
     - 2.73 / 1.68 / 1.11
   * - skew, slow / typical / fast (ns)
     - 0.40 (release 1.3)
     - 0.542 / 0.311 / 0.180
     - 0.349 / 0.202 / 0.138
   * - mode matching at the ADC port registers, slow / typical / fast (ps)
     - 10 (release 1.3)
     - 53 / 30 / 16
     - 1 / 0 / 1
   * - distortion, slow, func_a / func_b (ps)
     - 45 (release 1.3)
     - 39 / 40
     - 32 / 32
   * - narrowest pulse over 3.5 ns, flat func_a, slow / fast (ns)
     - +0.026 (release 1.3)
     - +0.0256 / +0.0444
     - +0.0266 / +0.0448
   * - flat setup / hold, func_a (ns)
     - no worse
     - +0.0946 / +0.0361
     - +0.0946 / +0.0494
   * - flat setup / hold, func_b (ns)
     - no worse
     - +1.8806 / +0.0361
     - +1.8806 / +0.0494
   * - flat setup / hold, shift (ns)
     - no worse
     - +5.4434 / +0.0361
     - +5.4435 / +0.0494
   * - shortest lane-clock phase, 200 rate changes with SDF, slow: switch / pins (ns)
     - 3.5
     - 3.551 / 3.560
     - 3.551 / 3.562

Release 1.2's flat figures are those of the release run's ``make
flat-timing``, whose table gives four decimals.

The other checks of ``make eco-checks`` on the same layout (commit
``b70bc34``) passed: the floorplan check (94,086 checks in the release run), the equivalence
job on the final netlist (5 s), the scan flush through all 35 chains, the
four-state check, the 200 rate changes at zero delay and with SDF, the
test-mode exit with SDF (1,564 exits a corner; 3.551 ns at the switch and
3.562 ns at the ``lane_clk`` pins, slow), the pause of the selected clock
at slow and fast, and the timed lane reset in a ``CORR_SHIFT`` write (660
and 510 points, every readback and dump right). ``make eco-pause-leave``
gives the residual window of leaving a restarting clock, 113 to 220 ps
after the clear at the slow corner and 30 to 52 ps at the fast one, against
107 to 220 and 30 to 52 ps in release 1.2 (``signoff/pending``).

The sign-off run of ``signoff/cresco_dtc_eco.toml`` with ``--record``
(commit ``f94f93c``, clean build) passed 31 checks with ``frozen``:

.. code-block:: text

   cells_added 12, cells_removed 0, cells_resized 5, cells_moved 3, nets_rerouted 103
   power_mw 106.036, cell_area_um2 478887, setup_slack_ns 0.698937, hold_slack_ns 0.042604

against release 1.2's 106.019 mW, 478,788 um2, +0.609 ns and +0.0366 ns.

Tree census
-----------

Lane-clock tree cells of the top below the lane clock's drive, from the
ECO's own walk: the cell count does not change.

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.2
     - release 1.3
   * - ``sg13g2_buf_16``
     - 54
     - 54
   * - ``sg13g2_buf_8``
     - 224
     - 225
   * - ``sg13g2_buf_4``
     - 10
     - 7
   * - ``sg13g2_buf_2``
     - 0
     - 2
   * - ``sg13g2_inv_16``, ``sg13g2_inv_8``, ``sg13g2_inv_4``
     - 123, 32, 591
     - 123, 32, 591
   * - ``sg13g2_slgcp_1``
     - 59
     - 59

The census of all cells by cause (``make cell-census`` on release 1.3)
counts the twelve delay cells under logic (6,743 to 6,755, total 17,729 to
17,741), since it knows hold cells by the flow's own names; no cell was
removed.

What was tried and not kept
---------------------------

* Both sides' register buffers moved to the nearest free mirrored sites
  beside the pins (68 and 87 um above them), with the output gate's inputs
  swapped: mode matching 0 ps, but the ``clk_a`` pin net lost 20 fF, and the
  narrowest pulse (the estimator's error gate, low phase) fell from
  +0.0256 to +0.0221 ns. Only the ``clk_b`` side moves now.
* Clock gates' pins counted under the same 30-ps distortion bound as the
  registers: the gates started at +45 ps, so the balance took other stages
  and stopped at 0.429 ns of skew. The gates now keep at most the worst
  gate's start.
* The balance's pulse check changed no round here. Without the ``clk_a``
  side's moves the same changes routed to +0.0266 ns (and to +0.0263 ns
  with no move on either side), so the moves alone cost the pulse.
* A hold repair by the router's own command, with the shortfall put on
  the registers' clock pins as a further uncertainty: it found no
  violation, padded 15 other endpoints and resized five cells, which the
  ECO may not do. The delay cells are placed by the ECO itself now.
* Swapping buffer pairs for inverter pairs on the capture row's chain: the
  resize command does not change a buffer into an inverter, so this was
  not run.

Not checked here
----------------

* The balance times mode A at the slow corner only; typical and fast, and
  mode B, are judged by ``make eco-checks``.
* Each change is judged on the extraction of release 1.2's wires; a moved
  cell's nets keep their old wires until the routing, so the figures after
  routing differ from the estimate by up to 9 ps of skew and 1 ps of
  distortion here.
* A partition counts for distortion with one value from its view, while
  its registers spread by about 24 ps around it (review X5); the flat
  clock measures judge every register.
* Hold is restored on the flow's extraction with a bound (0.12 ns) that
  covers the difference to the sign-off's on the paths seen here; only the
  sign-off run shows the result.
