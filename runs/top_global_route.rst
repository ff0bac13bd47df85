Top global route
================

After the partition register bus was narrowed to 8 bits, the top still
stopped at global route (GRT-0116) with an overflow of 35,923 tracks (29
horizontal and 20 vertical at the worst gcell edge). This record follows the
top from there with ``make route-cresco_dtc FLOW_THREADS=8`` on the routed
partition's views. Every change is in ``flow/cresco_dtc``. The overflow fell
to 5,083 tracks, so the top still stops at global route and was not taken to
detailed route, GDS or sign-off.

Cause
-----

We read the congestion report by place and traced each net in the crowded
gcells through its buffers to the registers at its ends. Three things were
found.

* **The band's west part.** 852 nets crossed the line between the history
  RAMs and the estimator. Most of them were the lane registers that the
  estimator writes (``lane_delay``, ``lane_error``, ``frame_count``,
  ``load_miss``) on their way to the lane bus's read multiplexer, and the
  host-set registers (``manual_delay``, ``gains``) on their way back. The
  lane bus itself was spread over both pin strips, so its reply
  multiplexer sent about 400 wires across the RAM rows, where only TopMetal1
  runs vertically. The register port's pins stood beside the RAMs, which
  are flush with the core's west edge.
* **Scan wires over the partitions.** The scan ports stood anywhere on the
  east edge, and the wires from a port beside a partition have no
  horizontal layer to reach the inner edge. The router ran 16 to 32 of them
  straight across the east partitions, each gcell over its capacity.
* **Track reserve.** The top had taken the partition's layer adjustments
  (0.65 on Metal2, 0.5 on Metal3, 0.15 above), which the partition uses to
  shorten its detailed route. In the top they took half the tracks of every
  channel and strip.

Fix
---

* The lane bus's read multiplexer and the host-set lane registers join the
  estimator's region, since nearly all of the multiplexer's 450 inputs come
  from the estimator and only its 32-bit result goes west.
* The band's west part is split by strip. The south strip takes the lane
  bus, the upper RAMs' read registers stay in the north strip at their pins,
  and the register port and reset synchronizers take the strip's west end
  and the west channel below it. Their pins moved there too, off the RAMs.
* The gap between the two history columns is 60 um instead of 20, as the
  only place below TopMetal1 where wires can cross the RAM rows.
* The scan ports of each partition's chains stand where a channel meets the
  east edge: the lower partitions' at the south channel and the upper ones'
  at the channel between the rows.
* The top uses the platform's adjustment of 0.05 on every layer.

Results
-------

Setup is at the slow corner and hold at the fast one after the clock tree.
Utilization is the top's cell area over its own rows (598,200 um2); the
outline is unchanged at 2,709.12 x 1,806.08 um (4,892,846 um2, 1.500:1).

.. list-table::
   :header-rows: 1

   * - run
     - overflow (max H / V)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - cells
     - cell area (um2)
     - utilization
   * - cts-3, before
     - 35,923 (29 / 20)
     - +1.241 / 0
     - +0.101
     - 18,433
     - 481,798
     - 80.5%
   * - grt-1, after
     - 5,083 (6 / 6)
     - +0.132 / 0
     - +0.100
     - 18,708
     - 487,840
     - 81.6%

A diagnostic global route that accepts the congestion (not part of the flow)
ends at 5,757 tracks with setup -0.903 ns (TNS -6.37 ns) on
``u_estimator.u_envelope.power_center[16]`` to
``u_peak_interpolator.denominator_q[32]``, hold +0.024 ns, 19,858 cells and
499,279 um2. The estimator's region holds 96% of its rows since the column
gap widened, against 91% before. One slew and one capacitance miss remain,
both on coefficient table pins.

The changes were judged one after another at global route, and we measured
these steps:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - read multiplexer to the estimator, scan ports at the channels
     - 26,750
   * - register port pins off the RAMs
     - 25,289
   * - platform adjustment above Metal3, then 0.2 on Metal2 and Metal3
     - 23,435, then 11,658
   * - upper RAMs' read registers in the north strip
     - 11,269
   * - column gap 60 um (20 um measured again later: 8,881)
     - 10,478
   * - register port in the west channel, then beside its pins at the strip's end
     - 9,571, then 7,135
   * - platform adjustment on Metal2 and Metal3
     - 5,083

Steps that did not help were taken back, each against the run before it:
the reference filter spread over 1,600 um (29,807 against 26,750), the reply
path in its own region around the column gap (16,852 against 11,658), the
RAM rows moved north to widen the south strip (8,046 against 7,135), a
taller region for the clock switch (7,363 against 5,641), the lower east
receiver held 300 um off the central channel (3,987 against 3,685) and more
global route rounds (no change). A change of 100 cells moved the total by
1,700 tracks, so steps of that size are within the placement's own spread.
TopMetal1 straps at twice the pitch took the overflow from 5,083 to 3,685,
but the flow's drop estimate on the tree's database, with every top strap
as a source, rose from 0.32% to 0.82% on VDD against the top's 1.0%, and the
change was taken back. Straps of 1.64 um at the old pitch gave 4,230 tracks,
but the grid's check then found the core cells cut off from VDD
(PSM-0069), so the straps stay at 3.28 um.

What remains
------------

The report puts 2,895 tracks in the band's west part, 1,139 in the central
channel, 738 in the estimator's region and 311 elsewhere. The tightest gcell
is at (1,210, 1,512) um, under the second history column: ::

  [INFO GRT-9011] Tightest area (1209.6, 1512.0) (1234.8, 1537.2) um: 383% of what detailed routing can fill
  [WARNING GRT-1285] 839 nets must cross the edge of the area from (850.5, 768.6) to (1625.4, 1512.0) um,
  but at these settings the router counts 625 tracks across it

* The history RAMs still need 256 read and 256 write wires. The upper RAMs'
  128 read wires and part of the estimator's write data cross the RAM rows
  on TopMetal1, and the reply multiplexer's inputs run along the south
  strip. A multiplexer that selects each RAM word in its own strip and
  registers it there would leave 32 wires a row. That is an RTL change.
* The central channel carries about 150 nets against about 140 tracks: the
  load and register buses, the return chain, the dump bytes and the lower
  receivers' heads, and the upper partitions' scan wires. Each partition
  spreads its 171 inner-edge pins from 10 um to 570 um up its edge, so every
  bus runs the channel's length. Pins gathered at the partition's north end
  would meet the row channel for the lower partitions and the band for the
  upper ones. That is a change to the partition's pin placement.
* The top's cells fill 82% of its rows, and the dump receivers hold 2,560 of
  its 5,547 flops. Receivers that keep only what the estimator needs would
  give rows back to the band and the channels.
* A deeper band is not open at this outline. The die's width is fixed at
  2 x 1,309.92 + 3 x 29.76 = 2,709.12 um by the partitions and the 30-um
  channels, which sets its height at 1,806.08 um and the band at 340.28 um.
  A 435-um band needs a 2,852-um die, and the extra 143 um could only go
  into channels.

Every run used the partition's routed views of run route-4 (18,463 cells).
Nothing was detailed-routed, and of sign-off only the early run passed on
the placed top (lock, constrained, sdc and exceptions). The floorplan check
passes its 51,477 checks.

Second round
------------

Three more causes were read off the congestion map: the partition's
inner-edge pins spread along the whole edge, so every bus ran the central
channel's full length; the four history RAMs' 64-bit read words were
registered beside their pins and then selected far away, so 256 read bits
crossed the band; and the coefficient table's dump receiver straddled the
table, which wires cross only on TopMetal1. The fixes (``d4106ea``): the
partition's inner-edge pins gathered at the north end beside ``lane_clk``, a
second 32-bit register per history RAM that takes the host's half beside the
RAM, the record halves stored bit-interleaved, and a region for that receiver
and the load sender under the table.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - band west
     - estimator
     - central channel
     - setup WNS after the tree (ns)
     - hold WNS, fast (ns)
   * - grt-1
     - 5,083
     - 2,719
     - 711
     - 928
     - +0.132
     - +0.100
   * - pins and half-word registers
     - 5,084
     - 1,520
     - 2,088
     - 1,030
     - \-
     - \-
   * - and the table's region
     - 4,130
     - 2,076
     - 625
     - 1,083
     - \-
     - \-
   * - grt-2, and interleaved halves
     - 3,210
     - 1,687
     - 213
     - 1,046
     - +0.806
     - +0.005

The regional figures come from the congestion report and do not add up to
the router's totals exactly. What remains is the band's west half where the
central channel enters it (706 nets against 583 tracks: the estimator's
256-bit history write data, the lane bus's request registers and the load
bus) and the central channel itself. The estimator's regions are at 97% of
their rows, and the top fills 83% of its own rows. The remaining fixes are
in the RTL: a narrower history write path and dump receivers that keep only
the powers the estimator needs.

Third round, not kept
---------------------

The history writes were suspected of crossing the band as 256 bits at once.
They do not: the estimator already writes one history RAM at a time, 110 lane
cycles apart, so the four 64-bit buses are each used in their own cycle. One
shared 64-bit write bus was tried anyway, with every bench run passing. The
overflow was 3,573 tracks against 3,633 for the unchanged RTL run the same
day (the recorded grt-2 run gave 3,210 with the same RTL, a gap that was not
explained), and setup after the tree fell from +0.806 to +0.328 ns. The
congestion moved from the band into the central channel (1,118 to 1,381)
rather than fell, so the change was not kept. What decides the overflow now
is the central channel's own load, the lane bus's request registers and the
load bus.
