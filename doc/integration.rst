CRESCO-DTC integration notes
============================

These notes are for the team that places ``cresco_dtc`` on the digitizer
chip. Ports, registers and their outcomes are specified in the interface
note; the plan gives the arithmetic, clocking and floorplan.

Pins and port budgets
---------------------

Every port but the sample clocks has a buffer of its own at its pin. Port
delays count from the mean clock arrival at the block's port registers, as
in the constraints note, and are the specification's.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - func_a
     - func_b
     - shift
   * - south
     - ``adc_data[63:0]``, ``adc_ovr[7:0]``, ``adc_ref_data[7:0]``,
       ``adc_ref_ovr`` (81 inputs)
     - lane clock
     - input 3.2 ns max, 0.6 ns min
     - input 4.0 ns max, 0.6 ns min
     - held; 0.0 ns min against ``scan_clk``
   * - south, middle
     - ``clk_a``, ``clk_b``, side by side
     - \-
     - ``clk_a`` 7.142 ns
     - ``clk_b`` 8.928 ns
     - stopped low
   * - north, west of the keep-out
     - ``chan_data[63:0]``, ``chan_valid[7:0]`` (72 outputs)
     - lane clock
     - output 2.9 ns
     - output 3.6 ns
     - not timed
   * - west
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``clk_hk``
     - 10 ns each way
     - 10 ns each way
     - not timed
   * - west
     - ``clk_hk``, ``rst_hk_n``, ``rst_lane_n``
     - \-
     - ``clk_hk`` 20 ns; resets bounded by 7.142 ns
     - the same
     - ``clk_hk`` stopped; resets held high
   * - east, below the keep-out
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[34:0]``,
       ``scan_out[34:0]``
     - ``scan_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the same
     - 16 ns each way, ``scan_clk`` 40 ns

Clocks
------

* ``clk_a`` (140 MHz) and ``clk_b`` (112 MHz) enter side by side at the
  middle of the south edge. Both must rest low when stopped, because the
  clock switch treats a stopped clock as off and passes a high level.
* The block's constraints take both sample clocks at 50% duty cycle. Its
  own tree moves the edges of a register's clock by up to 31 ps at the
  slow corner in release 1.5 (32 ps in release 1.3), and the lane clock's
  pulse limit of 3.5 ns then leaves 36.3 ps at the narrowest clock pin
  (flat timing, func_a, slow, release 1.5's layout; 26.6 ps in release
  1.3). Each phase of ``clk_a`` at the pin must therefore last at least
  3.535 ns. ``clk_b`` has 0.93 ns in hand.
* ``clk_hk`` (50 MHz) must run whenever the register port is used or a rate
  change is wanted. The clock-presence flags and the rate select are counted
  in it.
* ``scan_clk`` runs only in shift mode. ``test_mode`` is static: it is 0 in
  mission mode and 1 for the whole of a scan test, and changes only while
  ``scan_clk`` rests low (see *Scan*).

ADC timing
~~~~~~~~~~

The ADC times its data to the block's ADC port registers, which the lane
clock reaches a fixed time after the sample-clock pin. The same board timing
serves both rates, because the arrival at these registers is matched
between modes within 2 ps in release 1.5 (specification 150 ps; 1 ps in
release 1.3, 53 ps in release 1.2, design review W2).

.. list-table::
   :header-rows: 1

   * - corner
     - mean lane-clock arrival at the port registers, release 1.5, func_a and func_b (ns)
     - against release 1.3, func_a and func_b (ps)
     - func_a against func_b, release 1.5, worst register (ps)
   * - slow
     - 2.609, 2.607
     - -82, -83
     - 2
   * - typical
     - 1.613, 1.613
     - -42, -42
     - 1
   * - fast
     - 1.065, 1.066
     - -21, -20
     - 0

The arrivals are the mean late rising arrival at these 81 registers after
the edge at ``clk_a`` (func_a) or ``clk_b`` (func_b), in the clock measures
of release 1.5's layout (``make clock-measures``), taken the same way as
release 1.3's (2.691, 1.655 and 1.086 ns in func_a). A board timed to
release 1.3 must move its data window 82 ps earlier in mode A and 83 ps
earlier in mode B at the slow corner for release 1.5; both modes share one
window.

What changed at the top's clock in release 1.5 (run record *Release 1.5:
both products laid out again*):

* The top is a new placement and tree, built by the flow, where release
  1.3 changed release 1.2's tree by an ECO. The pins, the outline, the
  power grid and the partitions' place are release 1.1's as before.
* The trunk from the test mux to the hub is four ``sg13g2_inv_16`` in
  place of three ``sg13g2_buf_16``, each top clock gate drives an inverter
  pair, and the two history RAMs that the tree builder hung high take two
  ``sg13g2_buf_8`` each in front of their clock pins.
* The switch's own ``clk_b`` register buffers stand at the mirror images
  of the ``clk_a`` ones, as in release 1.3.
* Skew over every sink, RAM clock pins included, is 0.447 ns (slow);
  release 1.3's 0.349 ns counted the RAM pins only at the late end.

Data must arrive at the pin no later than 3.2 ns (A) or 4.0 ns (B) after
the clock edge at those registers, and stay at least 0.6 ns after it.

Reset and start-up
------------------

We expect the chip to bring the block up in this order:

#. Hold ``rst_hk_n`` and ``rst_lane_n`` low for at least 100 ns with
   ``clk_hk`` and ``clk_a`` running. 100 ns is each reset's minimum length
   (the plan, *Minimum reset lengths*), alone or together, and covers every
   synchronizer and handshake that it clears.
#. Release ``rst_hk_n``. The lane clock starts on ``clk_a``.
#. Release ``rst_lane_n``. The frame timer starts and ``chan_valid`` rises
   nine cycles later.
#. For mode B, write ``RATE`` = 1 and wait until ``STATUS.rate_pending`` and
   ``STATUS.switch_busy`` are 0 and ``STATUS.active`` is 1.
#. Load the coefficient table for the selected rate (128 writes), then
   ``GAINS``, ``REF_SHIFT``, every partition's ``CORR_SHIFT`` and the start
   delays in ``MANUAL_DELAY``.
#. Write ``LOOP_CTRL`` = 1 and wait until ``FRAME_COUNT`` has risen by
   three, so that the start delays have been in force for a whole frame,
   then write ``LOOP_CTRL`` = 3.

``rst_hk_n`` leaves the loop idle with the delays in force. To close it
again, write the configuration with each lane's ``LANE_DELAY`` in
``MANUAL_DELAY`` and go through manual mode as above.

Host-set registers survive a lane reset, so a lane reset alone restarts the
integration with the same settings. After every rate change the table must
be reloaded, because each rate places the band in its own Nyquist zone.

The lane reset reaches the partitions' pins 3.93 ns after ``rst_lane_n``
on the base and 3.83 ns on the derivative at the slow corner (release
1.3: 2.59 ns; ``make reset-timed`` measures it). Its assertion is
asynchronous and untimed, and the block needs only the 100-ns minimum
reset; a chip must not expect the lane logic to stop within a few
nanoseconds of the pin.

Register port
-------------

The port is synchronous to ``clk_hk`` and has one transfer outstanding. A
lane register takes up to 40 housekeeping cycles. If the selected sample
clock is stopped, a lane access is answered after 128 cycles with
``STATUS.timeout`` set, and the port stays usable.

Floorplan
---------

The block is 2,780.16 x 1,853.44 um (1.5:1), with the 200 x 200 um keep-out
for the ADC's process and temperature monitor at its north-east corner. The
keep-out holds no cell, wire, power shape or pin on any layer, and the
block's abstract leaves it free, so that the chip can place the monitor
there and route to it from outside the block. The block routes up to
TopMetal1 and keeps TopMetal2 for its supply straps.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply pins
     - ``VDD`` and ``VSS``, horizontal TopMetal2 straps 5.0 um wide at a
       75.6 um pitch, over the whole die and stopped short of the keep-out
   * - what the chip connects
     - every strap, from the chip's grid above (vias from TopMetal2 down are
       the block's)
   * - inside the block
     - TopMetal1 straps (3.28 um at 60.48 um) and Metal1 rails in the band
       and channels, the partitions' TopMetal1 supply pins joined from the
       TopMetal2 straps, Metal5 straps over the SRAMs' Metal4 supply pins
   * - static IR drop, partition alone (ideal supplies on its pins)
     - 0.04% of 1.2 V, against its 2.0% share
   * - static IR drop, top (ideal supplies on the TopMetal2 straps)
     - 0.08%, against its 1.0% share
   * - left to the chip's grid, of 3% per rail
     - 2.88%, the block's own drops added

The drops are the sign-off command's, on the sign-off run's layouts, with
the bench's sustained workload as activity (release 1.1: top 127 mW,
partition 27 mW alone; release 1.2: 106 mW and 24 mW; typical corner).

Metal fill and density
----------------------

The block's rows are filled with fill cells only, since the kit's decap
cells break its rule M1.b. No metal fill is drawn, and metal and active
density are not checked in the block: both are left to the chip's fill
step, which must keep out of the keep-out if the monitor asks for it.

Scan
----

Every register but the clock switch's is a scan flop, in 35 chains of at
most 547 flops: chains ``6p`` to ``6p+5`` run through partition ``u_ant<p>``
and chains 24 to 34 through the top (``scan_in[n]`` to ``scan_out[n]``). No
chain mixes the lane and housekeeping trees, so no lockup latch is needed.
A scan test runs as follows:

#. With ``scan_clk`` resting low, raise ``test_mode``. The switch's
   sequencer is held in reset, the test muxes put ``scan_clk`` on the lane
   and housekeeping trees, and the reset synchronizers pass the pins
   straight through, so both resets are under the tester's control. The
   sample clocks, ``clk_hk`` and the resets may keep running or stop.
#. Hold both resets low for 100 ns and release them, or shift with them
   released.
#. Raise ``scan_en`` and shift with ``scan_clk`` (40 ns, budgets of 16 ns
   each way at the scan ports), then drop ``scan_en`` for a capture pulse.
#. To leave test, stop ``scan_clk`` low and drop ``test_mode``. ``clk_hk``
   may run and the resets may be released. The switch restarts two
   ``clk_hk`` edges later and settles within 32 ``clk_hk`` cycles on the
   side that the rate select holds, while that clock runs. The registers
   hold what scan left in them, so reset or rewrite them before use.

Release 1.0 asked for ``clk_hk`` stopped and both resets held low across
every change of ``test_mode``. Release 1.1 holds the switch in its own logic
instead (design review row U2), so that rule is gone.

Spare cells
-----------

Release 1.1 added spare cells to the top in five groups, for a later fix
by metal alone, and release 1.2 keeps the same groups and mix. They are
placed with the rest of the top before legalization, their inputs share
the top's tie cells, their outputs are open, and they are held
``dont_touch``. The plan (*Spare cells*) gives the mix. The boxes below are
the cells' origins in the final layout of release 1.2 (its release run).

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - flops
     - x (um)
     - y (um)
   * - ``spare_switch_*``, by the clock switch
     - 22
     - 4
     - 1,370.9 to 1,394.9
     - 3.8 to 37.8
   * - ``spare_bridge_*``, by the register bridge
     - 20
     - 2
     - 278.4 to 301.4
     - 1,485.5 to 1,496.9
   * - ``spare_estimator_west_*``
     - 20
     - 2
     - 1,796.6 to 1,825.0
     - 1,689.7 to 1,701.0
   * - ``spare_estimator_east_*``
     - 20
     - 2
     - 2,197.4 to 2,215.7
     - 1,689.7 to 1,701.0
   * - ``spare_keep_out_*``, south-west of the keep-out
     - 20
     - 2
     - 2,550.2 to 2,574.2
     - 1,625.4 to 1,640.5

The counts are of the gates and flops alone: their tie cells are the
top's shared ones.

Hand-off views
--------------

``make signoff`` builds both levels of both products, and ``make handoff``
then builds the base's hand-off views into ``build/handoff/`` and the
derivative's into ``build/handoff_lags12/``. It builds no layout again,
and a missing input stops it. Each folder's ``MANIFEST`` names the release
and lists every file with its size, SHA-256 digest and contents. In the
release 1.5 run the base top's GDS digest begins ``453f1cc0`` and its
netlist's ``fafd99db``.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - partition
   * - GDS, with the SRAMs and partitions merged in, as DRC and LVS read it
     - ``cresco_dtc.gds``
     - ``dtc_antenna.gds``
   * - abstract
     - ``cresco_dtc.lef`` (every layer blocked except the keep-out)
     - ``dtc_antenna.lef``
   * - timing models, one session a corner
     - ``cresco_dtc_MODE_CORNER.lib`` for func_a, func_b and shift at
       slow, typ and fast
     - ``dtc_antenna_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlists
     - ``cresco_dtc.v`` (logic cells only), ``_simulation.v`` (with the
       antenna diodes that the SPEF names), ``_supplies.v`` (every cell,
       ``VDD`` and ``VSS`` connected, as LVS reads it)
     - the same names
   * - extracted wires
     - ``cresco_dtc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the same names
   * - constraints
     - ``cresco_dtc_func_a.sdc``, ``_func_b.sdc``, ``_shift.sdc``
     - \-

The three modes have their own timing models: in func_a the ADC,
channelizer and scan output arcs relate to ``clk_a`` and in func_b to
``clk_b``, and in shift every port relates to ``scan_clk``. A model keeps
no exception with ``-to`` or ``-through``, so the func_a and func_b models
keep arcs to the scan outputs, which their SDC sets false.

Each SDC is its mode's constraints written out by the timer from the
routed top with its clock tree, so it needs none of the project's helpers.
Its port delays count from one register's clock pin (``-reference_pin``).
The top can be timed alone with the partitions' timing views, as sign-off
times it, or flat with both netlists and each partition's SPEF read below
its instance. The run record *Standalone constraints against sign-off*
compares them with the sign-off figures: with the sign-off run's own
extraction they agree within 1 ps on every register path, and the
hand-off SPEF, the flow's extraction, reads up to 127 ps less setup and
48 ps less hold than sign-off's, still with positive slack everywhere.

Twelve-lag derivative
---------------------

``cresco_dtc_lags12`` is a separate block for a new chip, with four
``dtc_antenna_lags12`` partitions at twelve lags (capture of +-6 samples)
and a 512-word dump store in each. Its ports, clocks, modes, resets, port
budgets and start-up order are those above, and the interface note's own
section gives what differs at the registers. What a chip must know:

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - base
   * - module names in every view
     - ``cresco_dtc_lags12``, ``dtc_antenna_lags12``
     - ``cresco_dtc``, ``dtc_antenna``
   * - outline
     - 2,961.60 x 1,974.40 um (1.500:1), keep-out 200 x 200 um at the
       north-east corner
     - 2,780.16 x 1,853.44 um
   * - scan
     - ``scan_in[35:0]``, ``scan_out[35:0]``: chains 0 to 23 through the
       partitions (529 or 530 flops), 24 to 34 the top's lane chains (543
       or 544), 35 the housekeeping chain (135)
     - 35 chains, at most 547 flops
   * - ``ID`` / ``CONFIG``
     - ``0x44544302`` / ``LAGS`` = 12 at bits 4:0
     - ``0x44544301`` / 0 (unmapped)
   * - dump store
     - local ``0x200`` + *w*, 512 words, 21 slots of 24, 20 complete
       integrations
     - local ``0x100`` + *w*, 256 words, 12 slots of 20, 11 complete
   * - power, bench workload, typical corner
     - 115.84 mW the chip, 26.32 mW a partition
     - 105.84 mW, 23.82 mW
   * - static IR drop (ideal supplies on each level's own pins)
     - partition 0.037%, top 0.085%
     - 0.043%, 0.082%
   * - lane-clock insertion, skew over every sink, mode matching (slow)
     - 2.70 ns, 0.531 ns, 12 ps
     - 2.64 ns, 0.447 ns, 2 ps

* The supply straps, routing layers, pin edges and keep-out rules are
  the base's, on the larger outline.
* ``make handoff`` builds the derivative's views into
  ``build/handoff_lags12/`` with their own MANIFEST, under the same file
  names as above with the derivative's module names. In the release 1.5
  run the top's GDS digest begins ``47ad990c`` and its netlist's
  ``c647702a``.
* The residual window of *Open items* applies to the derivative's clock
  switch, which is the base's RTL. On the derivative's layout it lies 106
  to 166 ps after the clear at the slow corner (60 and 70 ps wide) and 27
  to 47 ps at the fast corner (20 and 30 ps wide), and the same rule for
  restarting a stopped sample clock holds.
* The ADC port registers' mean lane-clock arrival is 2.635 ns (func_a)
  and 2.647 ns (func_b) after the sample-clock edge at the slow corner,
  1.636 and 1.643 ns typical, 1.079 and 1.084 ns fast, with 12 ps between
  the modes at the worst register (slow). Insertion, skew and distortion
  are in the README's table for the derivative.

Open items
----------

Release 1.1 holds the switch safe across a change of ``test_mode`` and
through a pause of the selected sample clock by its own logic (design
review rows U2 and U3), so no rule of the chip is needed for them. One
window is left that logic cannot close (plan, *Residual window*). It opens
only when the switch leaves a sample clock that has been absent for at
least the presence window (a rate change away from it, or ``rst_hk_n``
while B is selected), and that clock restarts so that its first rising
edge comes just after the enable's clear, which follows one ``clk_hk``
cycle after the switch starts leaving. ``make clock-pause-leave`` bounds
it on release 1.5's layout (record *Sample-clock pauses on the timed
netlists (U3)* for the method):

.. list-table::
   :header-rows: 1

   * - corner
     - first rising edge after the clear, leaving A / leaving B
     - width
   * - slow
     - 119 to 169 ps / 132 to 182 ps
     - 60 ps
   * - fast
     - 32 to 42 ps / 29 to 49 ps
     - 20 to 30 ps

Release 1.1's and 1.3's layouts gave windows of the same widths, 104 to
220 ps (slow) and 29 to 52 ps (fast) after the clear.

It opens once for each such leave, not once a clock period. A chip that
restarts a stopped sample clock should do so either before it changes the
rate away from it, or at least one ``clk_hk`` cycle after ``STATUS``
shows the change complete. The leave runs stand as a listed miss in
``signoff/pending``.
