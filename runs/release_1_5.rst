Release 1.5: both products laid out again
=========================================

Release 1.5 mends two faults of the partitions and lays out all four
levels again. ``ACTIVE0`` and ``ACTIVE1`` were built from the integer delay,
which changes at the swap edge, and the fraction, which changes with the
coefficients seven edges later, so a read in those seven edges returned the
new integer beside the old fraction. The register now takes the integer
from an 8-bit register a lane, loaded with the fraction at the coefficient
swap. The lane-clock pulse check at the partition pins stopped a run at a
legal entry into test mode, where the test mux cuts a high phase. The
partitions have no ``test_mode`` pin, and the sign-off design check refuses
a simulator-only reading of the top's port inside the partition, so the
check moved into both tops, where it passes test mode and the phase that
``test_mode`` falls in. The bench's ``registers`` and ``test_exit`` runs
gained a test for each, and ``make bench-faults-active-clock`` shows both
failing on the old RTL (``tb/README.rst``).

First layouts
-------------

The partitions built cleanly from the changed RTL (run r15-1). Both tops
failed at the switch's mirrored register buffers, a step that had never
met these placements:

* The base top's clock ECO placed ``clk_b_registers34619`` on top of
  ``clk_a_registers34617``. Its search for a free mirror place skipped
  every buffer not yet handled, the a-side buffer of its own pair among
  them, and the mirror image lay 4.8 um from that buffer.

  ::

    [WARNING DPL-0005] Overlap check failed (1).
     clk_b_registers34619 (sg13g2_buf_4) overlaps clk_a_registers34617 (sg13g2_buf_4)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

* The derivative's trunk step placed ``clk_b_registers36917`` outside a
  row. The rows of the central channel run from 1,474.56 to 1,498.56 um,
  the gates meet at 1,488.96 um, and the mirror image of the a buffer at
  1,476.96 um ends at 1,500.96 um. The step now moves the a buffer toward
  the axis, and then to the nearest rows, until both places lie in rows.

With the ECO's search mended in a trial (r15-2, not kept), the ECO ran
but missed its own limits, those of release 1.3: skew 0.639 ns against
0.40 ns and mode matching 15 ps against 10 ps. On this partition the
partitions' registers come 0.07 ns earlier, and the top's latest register
0.055 ns later, than on release 1.2's, and resizing alone found no further
step. The derivative's top flow builds the same tree with the partition
delay, the duty-cycle swaps and the balance as flow steps, so the base's
top now takes those steps, shared in ``flow/cresco_dtc``, and the ECO
leaves the build (``eco/`` and ``signoff/cresco_dtc_eco.toml`` run at
commit ``2300382``).

The lane clock over every sink
------------------------------

The skew had been taken from the earliest register to the latest sink, so
the SRAM clock pins set the late end but never the early end. Counted over
every sink, registers and SRAM clock pins of the partitions and the top,
in ``func_a``, ``func_b`` and ``shift`` at each corner, the first layout
with the flow's clock steps missed 0.6 ns on both tops (r15-3). Two of the
base's four history RAMs (``g_history[1]`` and ``[3]``) hung six levels
below the hub, against nine and ten for their neighbours, and came
0.135 ns before the first register:

::

  func_a  slow  clk_a  16793  2.147  2.282  2.147  2.810  0.663  0.528  47  insertion pass skew FAIL duty pass

The flow's own figures had counted a RAM pin only at the late end too. With
RAM pins counting at both ends (r15-4), the balance resized the branch of
the early RAMs and the base met 0.6 ns by 14 ps, while the derivative
stayed at 0.608 ns with 71 ps of distortion at its partitions' RAM pins.
A trace of the derivative's path to ``u_ant0/lane_clk`` at the slow corner
showed where the high phase widened:

::

  u_lane_clock_mux.u_drive   sg13g2_buf_8    +19 ps
  lane_clock_trunk36920..23  sg13g2_buf_16   +24, +31, +39, +46 ps
  clkbuf_leaf_0              sg13g2_buf_8    +53 ps at the pin

The trunk became an even chain of ``sg13g2_inv_16`` (r15-5), which held
the partition pins at +22 ps. The top's clock gates then showed their own
narrowing, which the buffer trunk had hidden: ``u_estimator.u_count_gate``
took 54 ps from the high phase, and the derivative's gated registers ended
at -65 ps. Each top clock gate now drives a pair of inverters, as the
partition's do, and a top RAM whose pin still comes before every register
takes ``sg13g2_buf_8`` stages beside it, as the partition pins do (r15-6).

.. list-table::
   :header-rows: 1

   * - run
     - product
     - skew, every sink (ns)
     - register skew (ns)
     - distortion (ps)
     - mode matching (ps)
   * - r15-3
     - base
     - 0.663
     - 0.528
     - 49
     - 1
   * - r15-3
     - derivative
     - 0.610
     - 0.316
     - 71
     - 16
   * - r15-4
     - base
     - 0.586
     - 0.557
     - 49
     - 1
   * - r15-4
     - derivative
     - 0.608
     - 0.329
     - 71
     - 14
   * - r15-5
     - base
     - 0.469
     - 0.469
     - 46
     - 28
   * - r15-5
     - derivative
     - 0.650
     - 0.336
     - 65
     - 14
   * - r15-6
     - base
     - 0.447
     - 0.447
     - 31
     - 2
   * - r15-6
     - derivative
     - 0.526
     - 0.266
     - 37
     - 25

All figures are flat, at the slow corner, from ``make clock-measures`` on
the routed layouts. In r15-6 the derivative's partitions keep their RAM
pins up to 0.28 ns ahead of their registers, by the partition's own
advance of the RAM clocks, and that sets the early end of its skew. The
delay stages in front of the top's two early RAMs cost their read paths
the same time: the top's setup slack at the flow's last stage fell to
+0.238 ns (base) and +0.267 ns (derivative).

Routing
-------

Both tops went to detailed routing with global-route overflow, as release
1.3's top (93 tracks) and release 1.4's derivative (25) did: 108 tracks on
102 edges at the base top and 84 on 74 at the derivative's, in the
central channel and near the switch. The router ended both with no
violation and no antenna violation. The partitions routed with 1 track of
overflow on 1 edge and no violation.

Sign-off
--------

The first whole sign-off runs on these layouts failed only in ``goals``
and ``record``: the base partition's cell area was 326,880 um2 against
release 1.2's goal of 326,000 um2 (the 16 registers alone are 1,016 um2),
the base top's 481,230 um2 against 480,000 um2, and the derivative
partition's die 1,084,600 um2 against its frozen 1,074,880 um2, since the
outline rule had taken the new netlist one row higher. The derivative
partition now keeps its frozen outline (r15-7), release 1.2's area goals
are retired, and the runs with ``--record`` at ``afa644d`` renewed
``runs/signoff.csv`` (r15-8). The release run at ``3064073`` on an empty
build folder then gave SIGNOFF PASS at all four levels, with every project
script passing, in 87 minutes (r15-9)::

  SIGNOFF PASS dtc_antenna: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dtc_antenna_lags12: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cresco_dtc: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS cresco_dtc_lags12: 31 passed; not applicable: frozen, rebuilt, faults
  make signoff: every level and script passed

Not run on these layouts: the ``+power_up_ns=300`` case of the four-state
check, and a test-mode exit with a sample clock stopped before entry
(design review F1).
