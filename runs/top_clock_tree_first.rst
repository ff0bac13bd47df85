Top clock tree and first global route
=====================================

The top was taken from placement through the clock tree and global routing
with ``make route-cresco_dtc FLOW_THREADS=8``, on the routed partition's
views. The clock tree stage passes. Global routing stops on congestion
(GRT-0116), so there is no detailed route, GDS or sign-off run of the top
yet.

Clock tree
----------

``flow/cresco_dtc/clock_trunk.tcl`` builds the lane clock's trunk before the
tool runs: three ``sg13g2_buf_16`` about 245 um apart carry the clock from
the lane clock mux north in the central channel to a hub where it crosses
the channel between the partition rows. The hub's net goes to the tool, with
the nets behind the top's 43 clock gates and the housekeeping clock. The
tool balances each partition pin against the top's registers by the view's
insertion delay (1.37 to 1.50 ns at the slow corner), so the partition pins
are reached about 1.4 ns before the top's own registers. Each sample clock
drives its clock gate straight from the pin, and the switch's eight
registers per side hang on two buffers behind it.

The first tree used ``-distance_between_buffers 150``. The dump receivers'
gated trees, which span the side channels, came out 15 levels deep and
2.2 ns long, and the lane clock reached them 6.08 ns after the clock pin.
Repair then added 1,589 hold buffers, most of them in the band's north strip
and the row channel. Without the distance the tool picks its own, and the
gated trees are 1.5 ns at most.

.. list-table::
   :header-rows: 1

   * - tree
     - lane_clk latency, slow (ns)
     - skew (ns)
     - hold buffers
     - setup WNS after repair (ns)
   * - 150-um buffer distance
     - 1.95 to 6.08
     - 4.13
     - 1,589
     - +0.571
   * - tool's own distance
     - 1.21 to 4.59
     - 3.38
     - 1,389
     - +0.263

The skew is still far over the 0.6 ns target: the gated trees of the four
dump receivers (640 registers each) end about 2 ns after the partitions'
registers. The insertion of 4.59 ns is within 5.1 ns at the clock tree
stage and reads 5.12 ns at global route.

Global route
------------

With the layer adjustments of the partition (Metal2 0.65, Metal3 0.5, then
0.15) the first routes overflow by 46,575 tracks on 32,352 gcell edges, and
by 58,302 with 0.15 on every layer. The congestion report puts the overflow
in two places:

* the central channel, from the capture row to the band, which is vertical,
* the band's west half beside and between the history RAMs, which is mostly
  horizontal, where the estimator's status registers cross to the register
  port's read multiplexer.

The partition abstract closes Metal1 to Metal5 over every partition, and
only TopMetal1 runs vertically over them. A net with a pin in the central
channel can therefore use only the channel's own tracks, about 25 on Metal2
and 60 on Metal4 after adjustment, plus 13 TopMetal1 tracks above it. 402
nets cross the middle of the south row, and 274 of them have a pin in the
central channel: 89 ``rbus_in_data``, 32 ``rbus_wdata``, 12 ``rbus_addr``,
16 ``load_data``, 16 ``chan_data``, 10 ``adc_data``, 8 ``ref_i`` and 8
``dump_data`` among them. The register bus's read chain alone takes about
as many tracks as the channel has.

A diagnostic global route that allows the congestion (not part of the flow)
reached setup WNS -0.365 ns at the slow corner, on ``scan_out[2]``, and hold
+0.076 ns at the fast one, with 20,120 cells and two capacitance misses
(``u_ant3/rbus_out_data[26]`` at 0.34 pF against 0.30, and
``u_lane_bus.hist_q[42]`` at the limit). Antenna repair left 8 nets and 12
pins.

What follows
------------

The channel cannot carry the register bus as it is. The next run needs
fewer wires across the partition rows, such as a narrower read return, or a
chain that crosses between the rows once, or more vertical room in the
central channel. The band needs the lane-register read multiplexer and the
register file nearer the estimator. The tree needs the dump receivers'
gated trees started earlier or made shallower before the skew target can
be met.
