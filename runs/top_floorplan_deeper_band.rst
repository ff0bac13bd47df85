Top floorplan with a deeper band
================================

The top's global route still overflowed by 3,633 tracks at the start of this
round (commit ``ea9bf77``, the rerun figure of *Top global route*). The
congestion map had two hot areas: the central channel where it enters the
band, and the band's south strip under the second history column. This
record follows the top from there to a routed GDS. Each step was judged on
the top's global route, whose runs take about a minute.

Overflow below is the sum over the congestion report's gcell edges. The
first figure is the route after placement and the tree, the second the one
left after the repairs at global route (``congestion_post_recover_power``),
where it was summed.

Cause
-----

We traced the nets in the crowded gcells to their drivers and loads.

* Every partition bus met the band through the 30-um central channel. The
  partition's 98 inner-edge pins were gathered at the north end of its inner
  edge, so the upper partitions' pins and the lower partitions' buses met at
  the channel's mouth (about 280 nets against 130 tracks).
* The band's rows held about 396,000 um2 beside the SRAMs, against about
  500,000 um2 of top cells after the tree and repair. The rest filled the
  side, middle and row channels, where the dump receivers' shift registers
  took most of the rows.
* Across the band ran the history write data (256 wires, 192 of them
  distinct), the host's read halves of four RAMs (128), the register port's
  bus and the lane bus's reply.

Steps
-----

.. list-table::
   :header-rows: 1

   * - change (commit where kept)
     - overflow, first / after repair
     - kept
   * - start (``ea9bf77``)
     - 3,633 / -
     - \-
   * - TopMetal1 straps at twice the pitch
     - 3,013 / -
     - for a while, taken back once the band was deeper
   * - dump receivers that form the lag powers on arrival (389 flops each
       instead of 696, but a 14-word read multiplexer)
     - 37,425 / -
     - no
   * - partition's buses and scan on its north edge, reference on its south
       edge
     - 3,145 / -
     - yes (``7d53896``)
   * - one write bus per RAM row, each row's read halves merged in its strip
     - 1,813 / not summed
     - yes (``c33c2ef``)
   * - south strip widened by the band's spare 12 um, column gap 20 um
     - 821 / not summed
     - gap yes, strip replaced below
   * - band of 90-um strips (417.56 um), partition reshaped to keep 1.5:1
     - 241 / 219
     - yes (``7d53896``)
   * - lower receivers into the band, upper partitions' reference copies
       between the rows
     - 202 / 177
     - yes
   * - clock switch's registers 60 um up the central channel, reference
       filter over 1,600 um of the south channel
     - 108 / 90
     - yes
   * - partition scan pins with its buses, register port in the band only
     - 79 / 27
     - yes
   * - upper RAMs' merged read word at the north strip's east end
     - 10 / 4
     - yes
   * - TopMetal1 straps back at the old pitch
     - 18 edges over the 5% reserve, none short of tracks
     - yes

The power-on-arrival receivers cut the top's flops from 5,707 to 4,126 and
passed every bench run and the mutants, but their read multiplexer needs
wires across the whole receiver, which the thin channels cannot give. With
the partition's new pins they still overflowed by 33,202 tracks in the
channels, so the shift-register receivers stay. Single steps that made things worse and
were taken back: the upper partitions' scan ports in the band while the
buses still climbed the central channel (3,739), the clock switch's
registers in the south channel (257) or 300 um up the central channel
(241), and the channelizer ports spread over a RAM's width with a 60-um
column gap (1,928). A change of a few hundred cells moves the overflow by
several hundred tracks, so steps of that size were not judged alone.

The router's last report, on commit ``d13a82c``::

  [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 55 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - start (``ea9bf77``)
     - after (``d13a82c``)
   * - die
     - 2,709.12 x 1,806.08 um
     - 2,780.16 x 1,853.44 um
   * - partition
     - 1,309.92 x 703.08 um, 52.5%
     - 1,345.44 x 687.96 um, 52.4%
   * - band
     - 340.4 um
     - 417.9 um
   * - top global route
     - 3,633 tracks, GRT-0116
     - no edge short of tracks
   * - top detailed route
     - not run
     - 0 violations
   * - top setup / hold (flow, slow / fast)
     - +0.806 / +0.005 ns after the tree
     - +0.555 / +0.063 ns routed
   * - top cells / cell area
     - 19,227 / 498,000 um2
     - 23,259 / 571,336 um2

The cell count grew by the port buffers (309) and by the repairs' 20%
margin on capacitance and slew (about 2,800 buffers). Setup is at the slow
corner and hold at the fast one, both from the flow's own timing.

What was not done
-----------------

The deeper band changes the plan's floorplan, so it had a review of its own
(T1 to T6 in the design review). The earlier die of 2,709.12 x 1,806.08 um
is gone; the plan gives the new outline.
