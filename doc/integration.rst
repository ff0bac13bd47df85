CRESCO-DTC integration notes
============================

These notes are for the team that places ``cresco_dtc`` on the digitizer
chip. Ports, registers and their outcomes are specified in the interface
note; the plan gives the arithmetic, clocking and floorplan.

Clocks and pins
---------------

* ``clk_a`` (140 MHz) and ``clk_b`` (112 MHz) enter side by side at the
  middle of the south edge. Both must rest low when stopped, because the
  clock switch treats a stopped clock as off and passes a high level.
* ``clk_hk`` (50 MHz) must run whenever the register port is used or a rate
  change is wanted. The clock-presence flags and the rate select are counted
  in it.
* ``scan_clk`` runs only in shift mode. ``test_mode`` is static: it is 0 in
  mission mode and 1 for the whole of a scan test. It may change only with
  ``clk_a``, ``clk_b``, ``clk_hk`` and ``scan_clk`` stopped low and with
  ``rst_hk_n`` and ``rst_lane_n`` held low, which must stay low for 100 ns
  after the change. The test muxes are NAND gates, which cut a pulse short
  when their select changes under a running clock, and scan leaves the
  rate select and the switch's handshake in any state, which only the
  housekeeping reset clears before the switch leaves its hold on A.
* The ADC times its data to the port registers. Their clock arrival is
  matched between modes within the specification's 150 ps, so the same
  board timing serves both rates.

Reset and start-up
------------------

We expect the chip to bring the block up in this order:

#. Hold ``rst_hk_n`` and ``rst_lane_n`` low for at least 100 ns with
   ``clk_hk`` and ``clk_a`` running.
#. Release ``rst_hk_n``. The lane clock starts on ``clk_a``.
#. Release ``rst_lane_n``. The frame timer starts and ``chan_valid`` rises
   nine cycles later.
#. For mode B, write ``RATE`` = 1 and wait until ``STATUS.rate_pending`` and
   ``STATUS.switch_busy`` are 0 and ``STATUS.active`` is 1.
#. Load the coefficient table for the selected rate (128 writes), then
   ``GAINS``, ``REF_SHIFT``, every partition's ``CORR_SHIFT`` and the start
   delays in ``MANUAL_DELAY``.
#. Write ``LOOP_CTRL`` = 3 to close the loop.

Host-set registers survive a lane reset, so a lane reset alone restarts the
integration with the same settings. After every rate change the table must
be reloaded, because each rate places the band in its own Nyquist zone.

Register port
-------------

The port is synchronous to ``clk_hk`` and has one transfer outstanding. A
lane register takes up to 40 housekeeping cycles. If the selected sample
clock is stopped, a lane access is answered after 128 cycles with
``STATUS.timeout`` set, and the port stays usable.

Floorplan
---------

The block is 2,780.16 x 1,853.44 um (1.5:1), with the 200 x 200 um keep-out
for the ADC's process and temperature monitor at its north-east corner,
empty on every layer. ADC data and the sample clocks enter on the south edge
(the clocks side by side at its middle), the channelizer lanes leave on the
north edge west of the keep-out, the register port and housekeeping pins are
on the west edge beside the band, and the test pins on the east edge below
the keep-out. Every ADC, channelizer and register port has a buffer of its
own at its pin. The block routes up to TopMetal1, and its supply pins are
its horizontal TopMetal2 straps, which the chip's grid joins from above.

Hand-off views
--------------

``make signoff`` builds both levels and then these views, under ``build/``:

.. list-table::
   :header-rows: 1

   * - view
     - top (``cresco_dtc/``)
     - partition (``dtc_antenna/``)
   * - GDS, with the SRAMs and partitions merged in
     - ``final.gds``
     - ``final.gds``
   * - abstract
     - ``cresco_dtc.lef`` (every layer blocked)
     - ``dtc_antenna.lef`` (TopMetal1 open between its straps)
   * - timing views, one session a corner
     - ``cresco_dtc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``dtc_antenna_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist, and one with the antenna diodes kept
     - ``final.v``, ``final_timing.v``
     - ``final.v``, ``final_timing.v``
   * - extracted wires at slow, typical and fast
     - ``final.slow.spef``, ``final.spef``, ``final.fast.spef``
     - the same names

The SDC files of the three modes are ``constraints/cresco_dtc_func_a.sdc``,
``_func_b.sdc`` and ``_shift.sdc`` (and the partition's of the same names).
Their port budgets count from the mean clock arrival at the block's
registers, which they find once the tree is built. The top's timing views
come from its flow constraints, which merge the modes.
