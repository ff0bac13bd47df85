Twelve-lag top and its lane clock
=================================

``cresco_dtc_lags12`` is laid out anew on the routed partition's views:
``make final-cresco_dtc_lags12 views-cresco_dtc_lags12`` at ``d80477a``.
Its synthesis gave 13,114 cells and 6,166 registers, stitched into eleven
lane chains of 543 and 544 flops and a housekeeping chain of 135. With
partitions of 1,436.16 x 748.44 um and channels of 29.76 and 29.82 um the
die is 2,961.60 x 1,974.40 um (1.500:1), the band 417.88 um, and the
keep-out runs from (2,761.6, 1,774.4) to the die's corner. The partitions
stand R0 west and MY east, and the band's five RAMs as in release 1.3.

Placement
---------

* The first placement stopped with ``GPL-0303 Region switch has no free
  row area``, and with the switch region moved, ``GPL-0301`` on the
  register port's region. The regions hold 19 to 93% of their rows. The
  placer took the soft blockages of the macros' halos into the regions'
  free area, which release 1.3's outline had let pass; with them taken off
  the regions placed. The halos stay cut from the rows, so no cell is
  legalized into them.
* The floorplan check then failed 2 of 62,710 checks: the port registers of
  ``chan_data[22]`` and ``chan_data[29]`` stood 200 um from their pins. The
  pin placer had packed the east lanes into the last 20 um before the
  keep-out. Each side's 36 lanes now stand at an even pitch over their span,
  in the order of the partition pins behind them, and the check passes.

Clock tree
----------

The tree is built for skew, distortion and mode matching in the flow, after
release 1.3's clock ECO:

* the ``clk_b`` side's register buffers are fixed at the mirror images of
  the ``clk_a`` side's about the edge where the switch's gates meet
  (review W2);
* each partition pin takes ``sg13g2_buf_8`` stages beside it until its
  registers' latest arrival by the partition's view meets the top's latest
  register;
* the duty-cycle swaps count a partition pin with the view's signed
  difference, falling less rising, at the pin's slew and 5% late derate
  (review W1), and take back a swap that raises the skew by over 20 ps
  (W3);
* the balance resizes one tree cell a round on the way to the latest and
  earliest sinks, within 30 ps of distortion and 0.25 ns of slew, as the
  ECO does.

Without the partition stages the tree left the partitions' pins on the hub
with their registers well ahead of the top's, and the balance found no
single size change that helped (skew 0.545 ns by the placement's estimate,
earliest at ``u_ant0/lane_clk``). Matching the partitions' earliest
arrival to the top's earliest register put them 0.3 ns late instead
(0.478 ns, latest at ``u_ant2/lane_clk``), because the view's earliest
arrival is that of the partition's RAM clock pins, 0.26 ns ahead of its
registers. Matching the latest arrivals is kept:

.. code-block:: text

   partition_delay: before, skew 0.470 ns (2.358 to 2.829), worst distortion +102 ps
   partition_delay: 1 stages; after, skew 0.456 ns (2.401 to 2.857)
   duty_chains: 9 stages swapped; after, skew 0.474 ns (2.401 to 2.875), worst distortion +54 ps
   clock_balance: 2 cells resized; after, skew 0.457 ns (2.401 to 2.858), worst distortion +54 ps

These estimates count each partition from its RAM clock pins. Flat, on the
routed levels with the flow's extraction (``make clock-measures`` with the
derivative's levels), every figure meets its limit:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - typical
     - fast
   * - insertion, func_a / func_b (ns)
     - 5.1
     - 2.917 / 2.929
     - 1.794 / 1.801
     - 1.175 / 1.180
   * - skew across partitions and top (ns)
     - 0.6
     - 0.333
     - 0.193
     - 0.118
   * - mode matching at the ADC port registers (ps)
     - 150
     - 13
     - 7
     - 5
   * - duty-cycle distortion (ps)
     - 60
     - 46
     - 41
     - 29

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - where
   * - lags12-top-1
     - as above
     - 107 tracks on 106 edges, 7 short
     - middle of the south channel (switch group, reference filter, trunk);
       west channel below the band
   * - lags12-top-2
     - register port pins on the band's own west edge, not in the top
       40 um of the west channel
     - 45 tracks on 45 edges, 7 short
     - TopMetal1 columns over ``u_ant3``; south channel
   * - lags12-top-3
     - TopMetal1 adjustment 0 (from 0.05)
     - 25 tracks on 25 edges, 7 short
     - Metal2 in the central channel between the upper partitions; south
       channel

In lags12-top-2 the load and register buses to the lower east partition
crossed the upper one on TopMetal1, two wires in a one-track column for
700 um. The partition's bus pins stand west of its dump store, which is
784.48 um wide now, so they are 800 to 1,080 um from the central channel
(release 1.3: 430 to 710 um) and the router takes the straight way. The
wires that climb the central channel from the lower partitions leave it
one track over on Metal2 in lags12-top-3.

The top was routed with this overflow, against the rule that detailed
routing waits for none: release 1.3's top routed clean with 93 tracks on
90 edges. The router's violations went from 2,430 to 0, with no antenna
violation. The extracted layout then missed setup on 10 endpoints
(``u_lane_bus.lower_half_q``, -0.322 ns) and the slew and capacitance
limits on ``u_reg_port.lbus_wdata[3]``, which the flow's ECO stage
repaired.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS, fast (ns)
     - cells
     - cell area (um2)
   * - placement (ideal clocks)
     - +0.602
     - \-
     - 16,718
     - 489,024
   * - clock tree
     - +0.527
     - +0.052
     - 19,537
     - 523,808
   * - global route (lags12-top-3)
     - +0.824
     - +0.039
     - 19,742
     - 527,453
   * - final, after the ECO stage
     - +0.316
     - +0.070
     - 19,149
     - 523,287

The floorplan check passes 62,696 checks on the placed top and 103,368 on
the final one.

Open
----

* The placed top's own check (``placed.checked``) fails on the 12 spare
  flops, whose clock pins are tied and so unclocked. Release 1.3's top has
  the same spares; CI runs that check on the partition alone.
* The overflow above is not cleared, the bus pins' distance to the central
  channel is its cause, and the top has had no sign-off run.
* The flow's figures count a partition's earliest arrival at its RAM clock
  pins: its last estimate read 0.457 ns of skew where the routed layout
  measures 0.333 ns flat.
