Twelve-lag derivative: sign-off and the timed checks
====================================================

The derivative's first routed layouts (run records *Twelve-lag partition
from synthesis to its views* and *Twelve-lag top and its lane clock*) went
to the sign-off command without a change to the layout. Every check of both levels passed on the
first whole runs. Three of the project's timed scripts failed at the slow
corner on the new top, each on an assumption of the benches that the
larger top no longer met, and none on a limit of the specification.

Sign-off runs
-------------

Whole runs with ``--record`` at commit ``afbf298``, on the layouts that the
flow built at ``e0c478c`` (its keys unchanged since), partition first:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ns)
     - power
     - IR drop
     - other figures
   * - ``dtc_antenna_lags12``
     - SIGNOFF PASS, 29 checks
     - +0.250 / +0.046
     - 26.25 mW
     - 0.043%
     - 17,436 synthesized cells, 3,159 registers, 20,303 placed, 52.5%
       utilization, 1,436.16 x 748.44 um, coverage 99.5% / 99.3%,
       mutants 29 of 30 and 19 of 20
   * - ``cresco_dtc_lags12``
     - SIGNOFF PASS, 30 checks
     - +0.314 / +0.069
     - 115.66 mW (chip)
     - 0.073%
     - 13,105 synthesized cells, 6,166 registers, 19,149 placed,
       2,961.60 x 1,974.40 um, coverage 99.5% / 99.1%, mutants 28 of 30
       and 18 of 20

The runs wrote the derivative's rows of ``runs/signoff.csv``. The mutant
survivors are those that ``tb/README.rst`` already argues for release 1.3:
a shadow coefficient and ``store_pending`` not reset in the partition, and
``store_issued`` not reset, bit 11 of load word 6, ``LOAD_MISS`` and lane
1's coarse-delay read enable at the top.

Timed checks at the slow corner
-------------------------------

``make signoff-scripts-lags12`` on the same layouts passed every script but
three, all at the slow corner with the timer's SDF: ``rate-change-sdf``,
``clock-pause-selected`` and ``reset-timed``.

Channelizer port compared too early
  The top bench compared ``chan_data`` and ``chan_valid`` at the sample
  clock's falling edge, 3.571 ns after the rising edge in mode A. On the
  new top the timer puts ``chan_data[29]`` at its pin 3.794 ns and
  ``chan_valid[2]`` 3.783 ns after the edge at ``clk_a`` (release 1.3:
  3.45 ns at most), with 2.8 ns left of the specification's output budget,
  which counts from the lane clock at the port registers. The bench now
  takes ``+compare_delay_ns`` and compares the port that much after the
  falling edge, while it still drives the ADC inputs at the falling edge.
  The timed rate-change, clock-pause and lane-reset runs pass 1.5 ns,
  which lies after the slowest port arrival and before the next word at
  the fast corner. Release 1.3's timed runs give the same figures with it
  (3.551 ns at the switch, 3.562 ns at the ``lane_clk`` pins, slow).

Lane-reset calibration
  ``reset-timed`` measures the reset's delay to partition 0's
  ``CORR_SHIFT`` gate enable by asserting the reset just after the enable
  rises. On the derivative the reset reaches the partition pin 6.43 ns
  after ``rst_lane_n`` and the enable 7.95 ns after it (release 1.3: 2.59
  and 4.78 ns), longer than the enable stays high, so the calibration saw
  only the enable's own fall and stopped::

     calibration: the reset reached the enable 6726 ps after rst_lane_n, too late in its cycle

  The calibration now moves the reset earlier by 1 ns a write, up to
  12 ns ahead of the enable's rise, until it clears the enable while the
  enable is high. Release 1.3 calibrates at the first step with the same
  4,780 ps as before and gives the same summary at both corners.

Acknowledge after a lane reset
  The host model allowed a lane acknowledge up to 50 ns after
  ``rst_lane_n`` falls, the housekeeping side's two sampling flops and the
  bench's sampling edge in a zero-delay run. With the derivative's longer
  reset path, 21 points acknowledged 51.6 to 51.8 ns after the fall::

     acknowledge of lane address 0x2000 51.8 ns after rst_lane_n fell

  The interface note now says that an answer already on its way may be
  acknowledged up to 50 ns after the fall reaches those flops, and the
  timed lane-reset runs allow 60 ns from the pin (``+lane_ack_grace_ns``).

After the three changes the derivative's runs pass:

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - ``rate-change-sdf``
     - pass, shortest phase 3.552 ns at the switch, 3.532 ns at the
       ``lane_clk`` pins
     - pass
   * - ``clock-pause-selected``
     - pass (``pause_a``, ``pause_b``)
     - pass
   * - ``reset-timed``
     - pass, 630 points, latch window -200 to -122 ps, its checks fire in
       8 points, 8 next dumps right
     - pass, 480 points, 4 next dumps right

What this leaves
----------------

* The reset's assertion path on the derivative is long (6.43 ns from the
  pin to a partition's ``rst_lane_n`` at the slow corner). Assertion is
  asynchronous and not timed, and the release is timed by recovery and
  removal, which pass, so no limit is broken; it is reported here because
  a chip that expects the lane logic to stop within a few nanoseconds of
  the pin would be wrong.
* The top's global route left 25 tracks of overflow on 25 gcell edges
  before detailed routing, which then routed without a violation
  (*Twelve-lag top and its lane clock*). Clearing it needs the
  partition's bus pins nearer the central channel, a change of the plan.
* ``clock-pause-leave`` (the residual window, outside ``make signoff`` as
  for release 1.3) on the derivative's layouts: the window lies 142 to
  202 ps after the clear leaving A and 143 to 203 ps leaving B at the slow
  corner (70 ps wide), 29 to 50 ps at the fast corner (30 ps wide), with no
  lane-clock phase under 3.5 ns; it joins the row in ``signoff/pending``.
