Required results on the released layout
=======================================

The specification asks for two results beyond sign-off: 200 rate changes at
random phases on the RTL and the netlist with no lane-clock pulse under
3.5 ns, and the mode-matching figure from the routed database. Both come
from ``make signoff`` on a clean checkout of commit ``6e3bfbd`` (runs
route-13 and route-15). The release run at commit ``cbad00f`` rebuilt the
same layouts byte for byte, and its scripts gave the same figures.

Rate changes
------------

The bench's ``rate_change`` run holds plain changes, a second ``RATE``
write 0 to 11 housekeeping cycles after the first, and ``rst_hk_n`` at 25
steps across a change. On the RTL the switch's own assertion and the
bench's checks at each partition's ``lane_clk`` judge every phase; on the
netlists a bound monitor measures every phase at the switch output and at
the four ``lane_clk`` pins.

.. list-table::
   :header-rows: 1

   * - run
     - delays
     - changes
     - shortest high / low phase (ns)
     - result
   * - RTL, sign-off command's bench check
     - none
     - 200
     - no phase under 3.5 ns (assertions)
     - pass
   * - routed netlists, ``make rate-change-netlist``
     - none
     - 200
     - 3.571 / 3.571 at every point
     - pass
   * - routed netlists, ``make rate-change-sdf``, slow
     - timer's SDF, max
     - 200
     - switch 3.549 / 3.593, ``lane_clk`` pins 3.592 / 3.550
     - pass
   * - routed netlists, ``make rate-change-sdf``, fast
     - timer's SDF, min
     - 200
     - switch 3.562 / 3.580, ``lane_clk`` pins 3.583 / 3.559
     - pass

The timed runs carry no OCV, and the pulse at the registers inside the
partitions is judged by flat timing instead: its narrowest pulse has
+0.031 ns of slack at the slow corner in func_a (3.531 ns) and +0.047 ns at
the fast corner. The verification note lists what else the timed run
leaves out.

Mode matching
-------------

The lane clock's arrival at each of the 81 ADC port registers in func_a
(from ``clk_a``) against func_b (from ``clk_b``), flat timing of both
levels' routed netlists with the flow's extraction (``make clock-measures``):

.. list-table::
   :header-rows: 1

   * - corner
     - worst difference (ps)
     - at
     - limit (ps)
   * - slow
     - 8
     - ``u_adc_capture.lane_data[10]``
     - 150
   * - typical
     - 4
     - ``u_adc_capture.lane_data[17]``
     - 150
   * - fast
     - 2
     - ``u_adc_capture.lane_data[10]``
     - 150

Before the edge-matched lane clock (commit ``9ad3780``) the figure was 19 ps
at the slow corner. The two sample-clock wires to the switch are mirror
images, and the switch's output gate sees its two inputs within 9 ps of
each other, so nearly all of the difference comes from those wires and
gates.
