CRESCO-DTC plan
===============

CRESCO-DTC delays each of eight antenna lanes by a programmed whole number
of samples and a fraction of a sample, and keeps that delay locked to the
reference lane. The reference samples the noise source injected into every
antenna. Each lane is correlated against the reference in phase and in
quadrature at ``LAGS`` lags around its current delay. Once a frame of 4,096
samples the top finds the peak of the correlation envelope, interpolates it,
and steers the delay with a proportional-integral loop.

The block is one top, ``cresco_dtc``, with four identical hardened
partitions ``dtc_antenna`` (``u_ant0`` to ``u_ant3``), each serving one
antenna's two lanes. Ports and registers are given in the interface note.
The sizing parameter is ``LAGS``, the number of lags per lane. It is even,
8 was planned, and after the first synthesis it was set to 10, which brings
all levels together nearest 79,000 cells (see *Main sizes*). A second
product, the twelve-lag derivative of release 1.4, has its own section at
the end.

Arithmetic
----------

This section is the contract between the reference model and the RTL. All
values are two's complement unless marked unsigned. ``rnd_k(v)`` is
``(v + 2**(k-1)) >> k`` with an arithmetic shift (``rnd_0(v) = v``), and
``sat_b(v)`` clamps ``v`` to the range of a ``b``-bit signed number.
``sat7`` clamps to -7 .. +7.

Sample index
~~~~~~~~~~~~

Lane-clock edges are numbered from the lane reset. If ``rst_lane_n`` rises
between edges *e* - 1 and *e*, then edge *e* + 2 is edge 0: the top's lane
logic leaves reset there and the frame timer counts its first cycle. The
ADC sample of index *n* is the one captured by edge *n*. Frame *k* holds
sample indices 4096k to 4096k + 4095.

Delay line
~~~~~~~~~~

For lane *l* with ADC samples ``x[m]``, the delay line gives
``z[m] = x[m - d(m)]`` where ``d(m)`` is the integer delay in force for
index *m* (0 to 255).

Fractional-delay FIR
~~~~~~~~~~~~~~~~~~~~

With the coefficient set ``c0 .. c5`` in force for output *n*::

    y[n] = sat_8(rnd_8(c0 z[n+2] + c1 z[n+1] + c2 z[n] + c3 z[n-1] + c4 z[n-2] + c5 z[n-3]))

The set for fraction 0 is the impulse at tap 2 (``c2 = 256``, others 0), so
``y[n] = x[n - d]``. Output *n* is sampled by the channelizer at edge
*n* + 9. Entry *f* of the table holds the set for a delay of *f*/64 sample
in the band of the selected rate; the host computes it.

Delay load and swap
~~~~~~~~~~~~~~~~~~~

A lane holds an active and a shadow set (integer delay, fraction, six
coefficients). After a lane reset the active set is delay 0, fraction 0,
the impulse at tap 2, and the shadow set is the same. When the partition is
armed at the boundary of frame *k* (``ref_frame`` for frame *k*), the
shadow set becomes active for every ``z[m]`` with ``m >= 4096k + 16`` and
every ``y[n]`` with ``n >= 4096k + 16``. Both lanes of all four partitions
swap at the same index.

Reference
~~~~~~~~~

``r[m]`` is the reference ADC sample. The quadrature copy is a seven-tap
Hilbert filter::

    h[m] = sat_8(rnd_7(81 (r[m-1] - r[m+1]) + 27 (r[m-3] - r[m+3])))

and with ``s = REF_SHIFT``::

    ri[m] = sat7(rnd_s(r[m]))
    rq[m] = sat7(rnd_s(h[m]))

Both reach every partition in the cycle after edge *m* + 8.

Correlator
~~~~~~~~~~

With ``s = CORR_SHIFT`` of the lane, ``q[n] = sat7(rnd_s(y[n]))``. Lag *j*
(0 to ``LAGS`` - 1) sits at offset ``o = j - LAGS/2``. For frame *k*::

    I[k][j] = sum over n in frame k of q[n] ri[n + o]
    Q[k][j] = sum over n in frame k of q[n] rq[n + o]

Each sum fits 20 bits (4,096 x 49). A residual delay of *e* samples (the
lane reaches the chip *e* samples earlier than the reference, beyond the
programmed delay) puts the envelope peak at ``o = e``.

Dump and envelope
~~~~~~~~~~~~~~~~~

The dump store and the estimator both use the 16-bit sums
``I16 = sat_16(rnd_4(I))`` and ``Q16 = sat_16(rnd_4(Q))``. The envelope
power of lag *j* is ``P[j] = I16**2 + Q16**2`` (33 bits, unsigned).

Error
~~~~~

With ``c = LAGS/2`` and ``J`` the lag of the largest power (the lowest
index on a tie):

* If ``J != c``, the error is ``e = 64 (J - c)``.
* Otherwise, with ``N = P[c+1] - P[c-1]`` and ``D = 2 P[c] - P[c-1] - P[c+1]``,
  ``e = 0`` if ``D = 0``, else ``e = sign(N) floor(32 |N| / D)``, which lies
  in -32 .. +32. A sequential divider forms the quotient.

The error is in 1/64 sample, and a positive error asks for more delay.

Loop
~~~~

Each lane has a delay ``D`` (14 bits unsigned, 1/64 sample) and an
integrator ``X`` (24 bits signed, 1/16384 sample). The estimator works once
a frame, after the dump of frame *k* has arrived, and takes a copy of every
register it uses at that moment, sample index 4096(k + 1) + 288 (``LOOP_CTRL``,
``GAINS`` and ``MANUAL_DELAY`` among them). By mode:

* idle: nothing is loaded and no history is written; ``D = MANUAL_DELAY``
  and ``X = D * 256``.
* manual: ``D = MANUAL_DELAY``, ``X = D * 256``, ``e = 0``.
* hold: ``e`` is computed, ``D`` and ``X`` are kept.
* loop: ``X = clamp(X + ki e, 0, 16383 * 256)``, then
  ``D = clamp((X + kp e + 128) >> 8, 0, 16383)``.

For *k* = 0 and *k* = 1 (the first two frames after a lane reset) the
error is forced to 0 and ``D`` and ``X`` are taken as in manual mode. Frame
0 holds samples from before the reset, and frame 1 still runs with the reset
delay, since the first load swaps at boundary 2. In idle, ``LANE_DELAY`` and
``LANE_ERROR`` keep their last values. Outside idle, the estimator then writes each
antenna's two records to history at ``HIST_INDEX`` and advances it, reads
entry ``D[5:0]`` of the coefficient table, loads all eight lanes
(``D[13:6]``, ``D[5:0]`` and six coefficients), and arms the partitions,
which swap at boundary *k* + 2. If the load is not complete when the
boundary of frame *k* + 2 arrives, no partition is armed, nothing swaps,
and ``LOAD_MISS`` counts it.

Overrange
~~~~~~~~~

Each lane and the reference count the samples of frame *k* (by their own
ADC index) whose overrange flag is set. The count of the last complete
frame is readable.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - note
   * - top ADC capture row
     - *n*
     - port registers on the south edge
   * - partition input register
     - *n* + 1
     -
   * - delay select
     - *n* + 2
     - register line for delays 0 to 3, RAM for 4 and above
   * - FIR taps to centre
     - *n* + 4
     - tap 2 is the centre
   * - FIR products, sum with round and saturate
     - *n* + 5, *n* + 6
     - 8-bit by 10-bit products
   * - partition output register
     - *n* + 7
     -
   * - top output register
     - *n* + 8
     - channelizer port registers on the north band

The channelizer samples output *n* at edge *n* + *d* + 9, nine cycles beyond
the programmed delay against the limit of 11.


Estimator schedule
~~~~~~~~~~~~~~~~~~

The estimator finishes its work on frame *k*, loads and arm included, by
sample index 4096(k + 1) + 1024. ``LANE_DELAY``, ``LANE_ERROR``,
``HIST_INDEX`` and ``FRAME_COUNT`` then hold the results of frame *k* until
sample index 4096(k + 2) + 1024 at the earliest.

Main sizes
----------

The main sizes follow from the arithmetic and from the specification's
limits.

* **Accumulators.** A product is at most 7 x 7 = 49 in magnitude and a frame
  holds 4,096 of them, so a sum stays within 200,704 of zero, below 2**19.
  Twenty bits signed hold it. The 16-bit words formed with ``rnd_4`` reach
  12,544 at most, so they never saturate.
* **Dump ring.** The 256-word dump store holds ``NS = floor(256 / (2 LAGS))``
  slots, and one of them is always being written. At least ten complete
  integrations must stay readable, which limits ``LAGS`` to 10.

  .. list-table::
     :header-rows: 1

     * - ``LAGS``
       - slots
       - complete integrations
     * - 6
       - 21
       - 20
     * - 8
       - 16
       - 15
     * - 10
       - 12
       - 11
     * - 12
       - 10
       - 9, too few

* **Cell count.** The first synthesis of each level (slow corner, every
  register kept, 7.142 ns) gave these counts, macros included. ``LAGS`` = 10
  comes nearest the planned 79,000 and keeps 11 complete integrations, so
  ``LAGS`` is 10. The run is recorded in the run record *First synthesis and the choice of
  LAGS*.

  .. list-table::
     :header-rows: 1

     * - ``LAGS``
       - ``dtc_antenna``
       - ``cresco_dtc`` own
       - all levels
     * - 8
       - 13,907
       - 11,163
       - 66,791
     * - 10
       - 15,803
       - 11,749
       - 74,961

* **Latency.** The pipeline counts nine cycles beyond the programmed delay:
  one each for the capture row, the partition input register and the delay
  select, two for the FIR centre, two for the products and the sum, and two
  output registers. The limit is 11. The RAM path is three cycles longer
  than the register line, and at delays 0 to 3 its read would meet the
  address being written, so those delays come from the register line and
  every delay from 0 to 255 + 63/64 keeps the nine cycles.
* **Capture range.** Lag *j* sits at offset *j* - ``LAGS``/2, from
  -``LAGS``/2 to ``LAGS``/2 - 1. A residual of -``LAGS``/2 puts the envelope
  peak on lag 0. A residual of +``LAGS``/2 puts it one lag beyond the last,
  and the last lag is then the largest, because it is the lag nearest the
  peak and lies well inside the envelope's main lobe (which reaches fs/B
  samples to each side, 4.4 in mode A and 3.5 in mode B for our 32-MHz
  band). The integer step 64 (J - c) moves the delay towards the peak until
  the peak is within half a lag of the centre, where the vertex takes over.
  The capture range is therefore ``LAGS``/2 samples each way, four at eight
  lags.
* **Envelope.** A residual of *d* samples turns the carrier of a component
  at analog frequency F by 2 pi F *d* / fs, while the lags see that
  component at its folded frequency f. The peak of the in-phase sum alone
  therefore moves by (F / f) *d*. Our band centre, 252 MHz, folds to
  -28 MHz at 140 MHz (an even zone, so the spectrum is inverted) and to
  +28 MHz at 112 MHz. The in-phase peak moves by -9 *d* in mode A and by
  +9 *d* in mode B, and it repeats every 5 and every 4 lags. The envelope
  power ``I16**2 + Q16**2`` has no carrier, and its peak moves by *d* in
  both modes.

Memories
--------

The block holds 13 SRAM macros from the kit, each behind a wrapper
(``dtc_sram_*``) that ties ``*_DLY`` high and holds the BIST inputs
inactive. Sizes are taken from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - words x bits
     - size (um)
     - where
   * - coarse delay
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 256 x 32, two ports
     - 702.83 x 136.97
     - each partition, south edge
   * - dump store
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - 256 x 32
     - 416.64 x 118.78
     - each partition, north edge
   * - coefficient table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 64 x 64
     - 784.48 x 64.36
     - band, under the keep-out
   * - estimate history
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 256 x 64
     - 784.48 x 118.78
     - band, west part

Every macro has all its signal pins on Metal2 along one long edge (the south
edge when placed R0) and its supply pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` on Metal4. All of them run on the lane clock. At the slow corner
their read data appear 5.1 to 5.6 ns after the clock edge (the kit's
Liberty), so read data go straight to a register beside the pins.

* **Coarse delay.** Port A writes every cycle a sliding word of the two
  latest 8-bit samples of both lanes. Port B reads lane 0 and lane 1 in
  alternate cycles, and each read gives that lane its next two samples.
  Delays 0 to 3 are served from a register line beside the RAM, so port B
  never reads the address that port A writes in the same cycle. The
  overrange bits do not travel in the word. They are counted per lane and
  per frame, latched at the frame boundary and read through registers.
* **Dump store.** After each frame boundary the partition writes its
  2 ``LAGS`` words into the next slot, and the host reads the store over the
  register bus. A dump write has priority, so a host read waits at most
  2 ``LAGS`` cycles.
* **Coefficient table.** The estimator reads one entry for each lane, eight
  a frame. The host writes and reads it in 32-bit halves, with the bit mask
  selecting the half. The estimator has priority, so a host access waits at
  most eight cycles.
* **Estimate history.** Each antenna has its own macro, and one 64-bit word
  holds the records of both lanes for one estimate. The estimator writes
  once a frame at ``HIST_INDEX``. The write has priority, and a host read of
  the address being written returns the new record.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - modes
   * - ``clk_a``
     - port ``clk_a``
     - 7.142 ns
     - 0.2 / 0.05 ns
     - func_a and func_b, and shift for the switch only
   * - ``clk_b``
     - port ``clk_b``
     - 8.928 ns
     - 0.2 / 0.05 ns
     - func_a and func_b, and shift for the switch only
   * - ``lane_clk``
     - clock switch output (top), port ``lane_clk`` (partition)
     - that of the selected clock
     - 0.2 / 0.05 ns
     - func_a from ``clk_a``, func_b from ``clk_b``
   * - ``clk_hk``
     - port ``clk_hk``
     - 20 ns
     - 0.5 / 0.05 ns
     - func_a, func_b
   * - ``scan_clk``
     - port ``scan_clk`` (top), port ``lane_clk`` (partition)
     - 40 ns
     - 1.0 / 0.05 ns
     - shift

The modes are func_a, func_b and shift. In func_a the b side of the switch
is held off by case analysis, and the a side in func_b. In shift,
``test_mode`` and ``scan_en`` are 1.

Clock switch
~~~~~~~~~~~~

The clock switch (``dtc_clock_switch``) gates each sample clock with a
latch-based clock gate (``sg13g2_lgcp_1``) and ORs the two. Each side's
enable is a register in its own clock, set from that side's want flag and
cleared while the other side's enable, synchronized into that clock, is
high. A short sequencer in ``clk_hk`` owns the two want flags and changes
sides break before make: it takes a new select only when the switch is
settled, drops the old side's want, waits until that side's enable is seen
low in ``clk_hk``, and only then raises the new side's want. A change from
A to B runs as follows, and a change back is the mirror image.

#. The rate select in ``clk_hk`` passes the new select to the switch, which
   sets ``switch_busy`` at once. Two flops bring the select into the
   sequencer, which drops A's want (step *breaking*).
#. Two flops bring the want into ``clk_a``, and A's enable is cleared at a
   rising edge. The gate's latch is closed while ``clk_a`` is high, so it
   takes the new enable at the falling edge and the pulse in progress is
   completed.
#. Two flops bring A's enable, inverted, into ``clk_hk``. Once it is seen
   low the sequencer raises B's want (step *making*).
#. Two flops bring the want into ``clk_b``, and B's enable is set at a
   rising edge, since A's enable has long been seen low in ``clk_b`` too.
   The gate passes the next whole pulse.
#. B's enable, seen in ``clk_hk``, ends the change (step *settled*).
   ``switch_busy`` clears and ``STATUS.active`` shows B.

The lane clock pauses for a few cycles during a change, and no pulse is cut
short. The switch follows these rules:

* One change at a time. The sequencer takes a select only when settled,
  and every select pattern, back-to-back writes or a select left by scan,
  gives whole handshakes, because a second change inside the handshake
  would turn both sides on. The rate select also holds a pending value
  until the switch is idle and the target clock is present (see *Rate
  select*), so that the host sees one change at a time.
* A housekeeping reset resets the sequencer to the step *breaking* with A as
  its target, and clears both want synchronizers in the sample clocks, so
  each enable is cleared at a clock edge and the gate's latch never sees
  its enable change near the closing edge. The enables seen in ``clk_hk``
  are synchronized as complements, so a reset reads both sides as on until
  their enables have really been seen low. The lane clock then starts on
  ``clk_a``.
* ``test_mode`` holds the sequencer in reset, and it restarts two
  ``clk_hk`` edges after ``test_mode`` falls, from two flops that only a
  reset touches. The test mux ahead of ``clk_hk`` can cut a pulse short at
  that moment, and the switch's state and select are then still held.
* A side whose clock is absent (its presence flag is low) and that the
  sequencer is leaving has its want synchronizer cleared, and its enable
  one ``clk_hk`` cycle later if the clock still reads absent. The clears
  are asynchronous, which is safe while the clock rests low, as a stopped
  sample clock must, so the switch can always leave a stopped clock, also
  after a housekeeping reset. A clock that restarted before the flag could
  show it has lowered its enable at its own edge by the time the enable is
  cleared, so that clear finds it low. The side that the switch is on keeps
  its enable through a pause of its clock, so its gate passes the restarted
  clock from its first edge.
* Test mode clears both want synchronizers with the sequencer, so a want
  caught in a stopped clock's synchronizer cannot outlive a test.
* The switch's registers are not scanned.

Residual window
~~~~~~~~~~~~~~~

Leaving an absent clock needs an asynchronous clear of its enable, and no
logic can order that clear against a rising edge of a clock that restarts
at the same moment. The window opens only when all of these hold: the
switch leaves a side whose clock has been stopped for at least the
presence window (a rate change away from it, or a housekeeping reset while
B is selected), and the first rising edge of that clock's restart falls
within the setup time of the gate's latch after the enable's clear. A
restart any earlier has lowered the enable at its own edge. The
integration notes bound the window with the figures of the run record
*Sample-clock pauses on the timed netlists (U3)*.

Clock presence
~~~~~~~~~~~~~~

Each sample clock drives a four-bit counter. Its top bit changes every
eight cycles (57 ns at 140 MHz, 71 ns at 112 MHz) and is synchronized into
``clk_hk``, where a clock counts as present while the bit has changed
within the last 16 housekeeping cycles (320 ns). Any clock faster than
25 MHz is therefore present. A clock that stops is flagged absent 13 to 19
``clk_hk`` cycles after its last rising edge, and present again within 8
of its periods plus 3 ``clk_hk`` cycles after it restarts. After ``rst_hk_n`` both flags read 1 until the
first window has passed. If ``clk_b`` is stopped at a housekeeping reset,
its side is therefore cleared one window after the reset's release, and the
lane clock then starts on ``clk_a``. If ``clk_a`` is stopped, A is already the
target, so nothing is cleared asynchronously, and the lane clock runs from
the fourth edge of ``clk_a``'s return; if the switch was on A before the
reset, the first edge also passes one pulse.

Rate select
~~~~~~~~~~~

A write of ``RATE`` is acknowledged at once and held in ``clk_hk`` as the
pending select (``rate_pending``). It goes to the switch when no change is
in progress and the target clock is present, so never more than one change
is in flight. A later write replaces the pending value, and a write of the
side that is already active cancels it. A housekeeping reset returns the
select to A. Each rate has its own coefficient table, so the host reloads
the table after every change of rate.

Test clocks
~~~~~~~~~~~

In ``test_mode`` the switch's sequencer is held in reset, so both sides are
off, and a test mux after the switch selects ``scan_clk`` into the lane
tree. The housekeeping tree has its own test mux from ``clk_hk`` to
``scan_clk``. ``test_mode`` is static during a test and alone selects the
scan clock, so ``scan_en`` never hands a tree over in mid-pulse. The muxes
are built from NAND gates (see *Clock tree*), which can pass a short pulse
when their select changes while both of their clocks are high.
``scan_clk`` therefore rests low whenever ``test_mode`` changes. The sample
clocks, ``clk_hk`` and the resets may do anything meanwhile. On entry the
lane and housekeeping registers can see a cut pulse before shift replaces
their state. On exit ``scan_clk`` rests low and the switch output is
normally stopped, so the lane tree sees no edge until the switch starts,
and a cut ``clk_hk`` pulse reaches the switch only while its sequencer is
held. One case leaves the output running (design review F1): a side that
was on when its clock stopped keeps its enable until that clock's next
edge, so if the clock stopped before entry and restarts during the test,
its gate passes the restart's first pulse, and a fall of ``test_mode``
within that pulse hands the lane tree a cut high phase. The
housekeeping and lane registers then hold what scan left in them, and the
switch settles on the side that the rate select holds within 32 ``clk_hk``
cycles while that clock runs.

Resets
------

``rst_lane_n`` resets the lane domain: the partitions' data path and
correlators, the estimator, the frame timer and the lane side of the
bridge. Host-set lane registers are kept. ``rst_hk_n`` resets the
housekeeping registers, the rate select, the switch enables (see *Clock
switch*), the host-set lane registers and the lane side of the bridge. Each
reset is asserted asynchronously and released through a
``dtc_reset_sync`` in every clock that it resets. In ``test_mode`` the
synchronizers pass the pin straight through, so that shift cannot clear a
chain. The top passes copies to each partition, asserted asynchronously and
released by a register.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``rst_lane_n`` alone
     - ``rst_hk_n`` alone
   * - housekeeping registers
     - kept
     - reset, ``RATE`` to A
   * - lane clock
     - keeps running
     - stops for the reset and restarts on ``clk_a``
   * - host-set lane registers (``LOOP_CTRL``, ``GAINS``, ``REF_SHIFT``,
       ``MANUAL_DELAY``, ``CORR_SHIFT``)
     - kept
     - reset, so the loop goes idle
   * - lane state (delay sets, FIR, correlators, frame timer, estimator,
       counters, ``LANE_DELAY``, ``LANE_ERROR``, ``HIST_INDEX``)
     - reset: delay 0, impulse, frame count 0
     - kept, and paused while the lane clock is stopped
   * - ADC capture row
     - keeps capturing
     - keeps capturing whenever the lane clock runs
   * - SRAM contents
     - kept
     - kept
   * - bridge
     - lane side reset
     - both sides reset
   * - register port
     - lane addresses not acknowledged, housekeeping addresses served
     - no address acknowledged

Because a housekeeping reset may leave the lane logic running in mode A
with the table of mode B, the host reloads the table after it as after any
change of rate.

Bridge
~~~~~~

The bridge carries one lane transfer at a time with a four-phase level
handshake. The housekeeping side raises a request level and holds address,
direction and data stable while it is high. The lane side serves the
request over the registered broadcast bus to the partitions, collects the
answer from the read chain and raises an acknowledge level. The
housekeeping side takes the read data, acknowledges the host and drops the
request, and the lane side then drops the acknowledge. Resets and stopped
clocks are handled as follows:

* A lane reset in mid-transfer resets the lane side only. The request is
  still high, so after the reset the lane side serves it again and the host
  sees one acknowledge. The time-out does not count while the lane is in
  reset.
* ``rst_hk_n`` also resets the lane side, released in the lane clock. After
  the release new lane requests are held until the restarted lane clock has
  run 64 cycles, longer than any partition access (40 cycles) and the read
  chain behind it, so that no answer of an old transfer can be taken for a
  new one.
* A lane access that finds no lane clock is answered after the time-out and
  flagged in ``STATUS.timeout``. The bridge then stays busy
  (``STATUS.lane_busy``) until the abandoned transfer drains, and every
  further lane access is answered at once as timed out. A write that timed
  out may still take effect once the clock returns.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_hk_n`` and ``rst_lane_n`` must each stay low for at least 100 ns (five
housekeeping cycles, eleven cycles of ``clk_b``). That covers the
synchronizers in every clock and the handshakes that they clear. An
asynchronous clear acts within a nanosecond. A level that a two-flop
synchronizer samples is only certain to be caught if it spans two rising
edges, since the first may leave the first flop undecided.

.. list-table::
   :header-rows: 1

   * - reset
     - logic that must see it
     - how
     - length needed
   * - ``rst_hk_n``
     - housekeeping registers, presence counters, bridge, host-set lane
       registers
     - asynchronous clear
     - under 1 ns
   * - ``rst_hk_n``
     - switch enables of both sides
     - the request's synchronizer in each sample clock is cleared
       asynchronously, and the enable follows at the next edge of its own
       clock
     - under 1 ns
   * - ``rst_lane_n``
     - lane domain and the partitions' copies
     - asynchronous clear
     - under 1 ns
   * - ``rst_lane_n``
     - housekeeping side of the bridge (``lane_in_reset``, time-out held)
     - level sampled by two flops in ``clk_hk``
     - 2 x 20 = 40 ns

The longest need is 40 ns, and 100 ns leaves three housekeeping cycles of
margin. A side whose clock is stopped needs no length of its own, since its
enable is cleared through the presence flag.

Floorplan
---------

The die is 1.5:1. Four partitions stand in two rows of two, with 30-um
channels between them and to the die edge. A top band along the north edge
holds the five top SRAMs, the estimator and the channelizer port registers,
and the 200 x 200 um keep-out for the ADC's process and temperature monitor
takes the band's north-east corner. Data enter at the south edge, flow north
through the partitions and leave at the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - rule
   * - partition cells
     - 340,000 um2
     - 17,000 cells at 20 um2 a cell after tree and repair
   * - partition macros
     - 145,755 um2
     - one 2P 256x32 (96,267 um2) and one 1P 256x32 (49,489 um2)
   * - partition core
     - 916,500 um2
     - (cell area after tree and repair + macro area) / 0.53
   * - partition outline
     - 1,305 x 700 um (53.2%)
     - core area and the 1.5:1 die, below
   * - band height
     - 340 um, then 417.56 um
     - two rows of 256x64 (118.78 um each) back to back, with a strip in front
       of each pin edge: 45 um in the first plan, 90 um since the top's own
       logic was measured (below)
   * - die
     - 2,700 x 1,800 um
     - 3 x 30 + 2 W wide, 2 x 30 + 2 H + band high, 1.5:1

The band's south strip is placement area of the band and lies directly on
the upper partitions' north edges, so there is no channel above them. For
partitions of W x H and channels of about 30 um, the die is 2W + 90 wide and
2H + 60 + band high, and a ratio of 1.5 gives
W = 1.5 H + 0.75 (60 + band) - 45. With the first band of 340 um and
W x H = 916,500 um2 this gave H = 701 um and W = 1,307 um, so we took
1,305 x 700 um and a die of exactly 2,700 x 1,800 um.

The first routed runs showed that the 340-um band cannot hold the top's own
logic. At ``LAGS`` = 10 the top's cells take about 500,000 um2 after the
tree and repair, while the band's rows held about 396,000 um2 beside the
SRAMs. The rest filled the side and middle channels to about 77%, and the
global route overflowed where the central channel meets the band (run
records *Top global route* and *Top floorplan with a deeper band*). The
strips in front of the RAMs' pin edges are therefore 90 um deep, which
makes the band 417.56 um and gives its rows about 700,000 um2 beside the
SRAMs and the keep-out. The partitions keep their area and change their
shape, W = 1.5 H + 313.3 um, so that the die stays 1.5:1 with 30-um
channels.

The flow sets the partition's outline itself (``flow/dtc_antenna/outline.tcl``):
the placed cell area grows by the measured factor of 1.09 for the tree and
repair, macros are added, the sum is divided by 0.53, and the shape follows
the rule above. The routed partition has a 1,345.44 x 687.96 um die
(1,337.76 x 680.40 um core), at 52.8% utilization in release 1.1. Release
1.2 keeps that outline and release 1.1's pins, so that it drops in where
release 1.1 stood: the script reports the rule's own outline beside the
kept one, and the pins are placed as release 1.1 placed them. The channels lie on the
routing grid, 29.76 um wide between columns and 29.82 um between rows, and
the top's die is then 2,780.16 x 1,853.44 um (5,152,860 um2, 1.500:1). The
history rows stand midway in the band on the row grid, which leaves both
strips about 88 um deep inside the core. The run table gives the
figures of each run.

* **Partition.** The 2P RAM sits along the south edge at the outer corner,
  flipped (MX) so that its pins face north into the delay logic. The dump
  RAM sits along the north edge at the inner corner, pins facing south into
  the correlator. Each pin edge has a 45-um strip for registers, ties and
  hold cells. The ADC pins (18) are on the south edge east of the 2P RAM,
  and the reference pins (9) on the same edge 150 to 300 um from the inner
  corner, beside the top's reference registers. The channelizer pins (18)
  are on the north edge, and the buses, resets, scan and the partition's
  number (94 pins) on the same edge in the 280 um west of the dump RAM, so
  that an upper partition meets the band without a wire in the central
  channel and a lower one meets the channel between the rows. From a lower
  partition 76 wires climb the central channel to the band: its dump stream
  (9 each), the load and register buses that all four share (23 and 22), the
  return chain from the lower east partition to the upper west one (9) and
  the resets (2 each). Its scan wires run east along the channel between the
  rows to the test ports, and the partition number is tied at its pins. Only
  ``lane_clk`` is on the inner edge, at its middle, where the top's clock
  branch ends. The west partitions are placed R0 and the east ones MY, so
  that every inner edge faces the central channel.
* **Band.** From west to east: two columns of two history RAMs, the lower
  row R0 with pins facing south and the upper row MX with pins facing north,
  back to back. The coefficient table sits in the lower row, flush east
  under the keep-out with its pins south, and the estimator stands above it
  and west of the keep-out. The channelizer port registers use the north
  strip. All four dump receivers, the lane bus and the register port stand
  in the band too, so the channels hold only the ADC port registers, the
  reference filter and the clock switch's registers (south channel and the
  foot of the central channel), the upper partitions' reference copies
  (beside the central channel, between the rows), buffers and the clock
  tree. The two history RAMs of a row share one write bus, and each row's
  host read is merged in its own strip, so that 32 read wires cross the RAM
  rows.
* **Top pins.** ADC data and the two sample clocks (83 pins, the clocks side
  by side at the middle) are on the south edge, the channelizer port
  (72 pins) on the north edge west of the keep-out, the register port and
  housekeeping pins (86) on the west edge, and the test pins (73) on the
  east edge below the keep-out.
* **Routing.** Partitions route Metal1 to Metal5. The top routes in the
  channels and the band on Metal1 to TopMetal1, and over the partitions on
  TopMetal1 between the partitions' TopMetal1 straps, so the partition
  abstract blocks Metal1 to Metal5 whole and TopMetal1 only at its straps.
  The ADC wires of each upper partition (18) cross a lower partition there,
  and the channelizer wires of each lower partition (18) cross an upper one.
* **Keep-out.** It holds no cell, wire or power shape on any layer.
* **Utilization** is (standard-cell area + macro area) / core area on the
  routed partition, fill and decap aside, and must be 53 +- 2%.

Spare cells
~~~~~~~~~~~

Release 1.1 added five groups of spare cells to the top, so that the next
fix of the logic most likely to change can be made in metal alone. In
release 1.1 each group took sites that fill cells held in release 1.0,
nearest its place, and moved no placed cell. Since release 1.2 the top is
laid out anew, and the groups are placed at their places before
legalization, which puts them on the nearest free sites. Inputs are tied
low (a flop's reset high) by the top's shared tie cells, which drive at
most eight inputs each, outputs are left open, and every spare is held
``dont_touch``.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - cells
   * - ``spare_switch_*``
     - south channel and foot of the central channel, beside the clock
       switch
     - 4 ``inv_2``, 2 ``buf_2``, 4 ``nand2_1``, 4 ``nor2_1``, 2 ``xor2_1``,
       2 ``mux2_1``, 4 ``dfrbpq_1``
   * - ``spare_bridge_*``
     - beside the lane side of the register bridge, west band
     - 4 ``inv_2``, 2 ``buf_2``, 4 ``nand2_1``, 4 ``nor2_1``, 2 ``xor2_1``,
       2 ``mux2_1``, 2 ``dfrbpq_1``
   * - ``spare_estimator_west_*``, ``spare_estimator_east_*``
     - 200 um either side of the estimator's centre
     - the same as the bridge's, each
   * - ``spare_keep_out_*``
     - south-west of the keep-out
     - the same as the bridge's

The mix follows the fixes that these units would need. A change of the
switch's sequence or of a register's enable takes a few gates and, as
release 1.1 showed, new registers, so the switch's group has four flops.
An estimator or register-map fix most often changes a condition or a
multiplexer, which the NAND, NOR, XOR and mux cells cover. Tie cells come
with each group (five low and one high), 132 cells in all.

Power grid
----------

Partitions have Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, with their supply pins on TopMetal1. The Metal5 straps
cross each SRAM's Metal4 supply pins. The top has horizontal TopMetal2
straps over the whole die, stopped short of the keep-out, which join the
partitions' TopMetal1 pins with vias, and its own TopMetal1 and Metal5
straps in the band and the channels. A cell inside a partition sees the
partition's drop and the top's in series, so the specification's 3% static
drop per rail is shared out as 2.0% inside a partition and 1.0% in the top.

As built, the partition's Metal5 straps are 2.2 um wide every eight rows and
its TopMetal1 straps 3.28 um wide at a 60.48 um pitch. The top's TopMetal2
straps are 5.0 um wide at a 75.6 um pitch and are the block's supply pins,
its TopMetal1 straps match the partition's, and a macro grid of Metal5
straps (2.2 um at 30.24 um) crosses each top SRAM. The static drop on the
released layouts is 0.04% in the partition and 0.08% in the top.

Clock tree
----------

The switch and the test mux sit by the sample-clock pins at the middle of
the south edge, as a placed, symmetric group. The two sample-clock wires
from pin to switch have equal length and the two sides use the same cells,
because the clock arrival at the ADC port registers must match within
150 ps between modes, and after the switch both modes share every wire. The
output gate's two inputs differ by under 10 ps at the slow corner, which is
our first estimate of the mode mismatch.

Every stage from the sample-clock pin to the trunk is chosen so that the
lane clock's rising and falling edges stay together. An OR cell and a mux
cell each delay the falling edge 40 to 70 ps more than the rising one at
the slow corner (the kit's Liberty), which would narrow the low phase below
the 3.5-ns pulse. So the switch forms the OR of its gated clocks as a NAND
(``sg13g2_nand2_2``) of their complements (``sg13g2_inv_2``), and each test
mux is two NAND stages in series (``sg13g2_nand2b_1`` passing the mux's own
clock, ``sg13g2_nand2_1`` passing ``scan_clk``, ``sg13g2_nand2_2`` joining
them), followed by an ``sg13g2_buf_8`` that drives the trunk's first wire.
Each inverting stage pays back most of the edge mismatch of the stage
before it, and the output buffer keeps the trunk's load off the NAND. The
trees' upper levels are built from ``sg13g2_buf_8`` and ``sg13g2_buf_16``,
whose two edges stay within 10 ps of each other at the trees' slews and
loads, where ``sg13g2_buf_4`` and ``sg13g2_buf_1`` give the falling edge 20
to 80 ps less.

Since release 1.2 the leaves are chosen by what they drive, for power. A
leaf of the partition drives at most eight clock pins, 15 to 55 fF, where
``sg13g2_buf_2`` keeps its two edges within 7 ps and draws a quarter of the
internal power of ``sg13g2_buf_8``; a leaf that drives more, or drives a
clock gate, takes ``sg13g2_buf_8``. The clock gate ``sg13g2_slgcp_1`` itself
rises 17 to 32 ps more slowly than it falls, so at both levels each gate
drives a pair of inverters beside it (``sg13g2_inv_1`` into
``sg13g2_inv_8``), whose weak first stage delays the falling edge and gives
most of that back, and the gated trees are built from the pair, first, so
that the tree from the ``lane_clk`` pin or the hub sees their latency. At
the top the leaves keep ``sg13g2_buf_8``, and the leaves behind a clock
gate that drive under 60 fF take ``sg13g2_inv_4``. The chains of
``sg13g2_buf_8`` that balance the capture row and the band against the
partitions widen the high phase by about 8 ps a stage, so once the tree is
built each sink's distortion is estimated, a partition pin with the
signed difference of the partition's timing view added (design review
W1), and where it leaves its bounds (40 ps on the high side, 25 ps on the
low side) a stage on its way swaps ``sg13g2_buf_8`` for ``sg13g2_buf_4``,
whose falling edge is 22 to 30 ps faster, or back. A swap stays only if
every sink behind it stays within its bounds or comes nearer, and the
skew grows by at most 20 ps.

The partition's RAMs ask up to 0.46 ns of hold on their inputs at the fast
corner, and their read paths bind setup, so the leaf buffer of each RAM
clock pin takes its input from a level of the tree up to 0.3 ns earlier
at the slow corner than its own.

From the switch a trunk runs north in the central channel to the hub,
midway between the two rows' ``lane_clk`` pins. It is an even number of
``sg13g2_inv_16`` at most 250 um apart (four at both outlines), since a
chain of ``sg13g2_buf_16`` widened the high phase by 5 to 8 ps a stage and
a pair of inverters pays its distortion back. Four branches of equal
length feed the partitions' ``lane_clk`` pins, and further branches feed
the band and the capture row. The top tree delays its own sinks to match
the partitions' internal insertion, which the partition's timing view
gives. The trees behind the top's clock gates are built first, so that the
hub's tree sees their latency and balances it. Once the tree stands, each
partition pin takes up to six ``sg13g2_buf_8`` beside it until its latest
registers by the view reach the top's latest, a top RAM whose clock pin
the tree builder hung before every register takes the same stages beside
its pin, the distortion swaps above are made, and a balance resizes tree
cells on the way to the earliest and latest sinks. The skew limit counts
every sink of the lane clock, registers and SRAM clock pins, at both
levels. A ``clk_a`` phase is 3.571 ns, only 71 ps above the 3.5-ns pulse
limit, so the tree's duty-cycle distortion is held under 60 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured where
     - release 1.5, slow corner
     - derivative, release 1.5, slow corner
   * - insertion from either sample-clock port
     - at most 5.1 ns
     - routed database, every corner
     - 2.64 ns
     - 2.70 ns
   * - skew across partitions and top, over every register and SRAM
       clock pin
     - at most 0.6 ns
     - routed database, every corner, all three modes
     - 0.447 ns
     - 0.531 ns (0.299 ns register to register)
   * - clock arrival at the ADC port registers, mode A against mode B
     - at most 150 ps
     - routed database, every corner
     - 2 ps
     - 12 ps
   * - duty-cycle distortion (rising against falling insertion at the
       leaves)
     - under 60 ps
     - routed database, slow corner, both modes
     - 31 ps
     - 48 ps
   * - lane-clock pulse at the switch output and at every ``lane_clk`` pin
     - at least 3.5 ns
     - 200 rate changes at random phases, RTL and netlist, and the
       netlist with the timer's SDF
     - 3.551 ns
     - 3.550 ns
   * - lane-clock pulse at every clock pin
     - at least 3.5 ns
     - timer, flat and at each level
     - 3.536 ns
     - 3.523 ns

Release 1.3 built its top's tree as a clock ECO of release 1.2's routed
top, and counted the SRAM clock pins only at the late end of the skew
(0.349 ns). Release 1.5 builds both tops' trees in the flow, and the
figures above come from ``make clock-measures`` and ``make flat-timing``
on its layouts.

Scan and clock gating
---------------------

Every register is a scan flop except the switch's. Chains hold at most 600
flops, never mix the lane and housekeeping trees (so no lockup latch is
needed), and never end on a synchronizer's first stage. Chains ``6p`` to
``6p+5`` run through ``u_ant<p>`` and chains 24 to 34 through the top, so
``S`` = 35.

The first synthesis at ``LAGS`` = 10 gave 2,809 flops a partition and
5,513 at the top, of which about 40 belong to the clock switch and are not
scanned. The lag accumulators and their shadow registers alone hold
2 x 2 x 2 x ``LAGS`` x 20 = 1,600 flops a partition, and the four dump
receivers of the estimator hold 2,560 at the top. Six chains a partition
then hold about 470 flops. The top has ten lane chains of about 530 and one
housekeeping chain, so ``SCAN_TOP`` is 11 and ``S`` is 35. No chain holds
more than 560 flops, which keeps 40 flops in hand under the limit. Scan
ports stand in the RTL, and flops are swapped and stitched by location in
the flow.

Register banks with a load enable are clock-gated by ``dtc_clock_gate``
(``sg13g2_slgcp_1``), whose scan enable comes from ``scan_en``.

Timing budgets
--------------

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, with 5% OCV. Port delays count from the
lane clock at the port registers. Every partition port is registered at
both ends.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to register
     - the Liberty gives 5.15 to 5.46 ns for the 256x64 and up to 5.57 ns
       for the 2P 256x32 at the slow corner, so 7.142 - 5.57 x 1.05 - 0.2
       leaves 1.09 ns before setup and clock skew: no logic and a register
       beside the pins. The history rows' host read is merged only after
       these registers.
   * - lag multiply-accumulate (4 x 4 product and 20-bit add)
     - one cycle, (7.142 - 0.2) / 1.05 = 6.6 ns
   * - ADC input
     - 7.142 - 3.2 - 0.2 leaves 3.7 ns (A), 8.928 - 4.0 - 0.2 leaves 4.7 ns
       (B), to a register at the pin, with 0.6 ns minimum input delay for
       hold
   * - channelizer output
     - 7.142 - 2.9 - 0.2 leaves 4.0 ns (A), 8.928 - 3.6 - 0.2 leaves 5.1 ns
       (B), from a register at the pin
   * - register port
     - 20 - 10 - 0.5 leaves 9.5 ns each way
   * - scan ports
     - 40 - 16 - 1.0 leaves 23 ns each way
   * - hold, every clock
     - 0.05 ns uncertainty

Reference model
---------------

The reference model in ``model/`` computes the *Arithmetic* section bit for
bit, in Python 3 with NumPy. It takes the samples of every lane and of the
reference from sample index 0 (see *Sample index*), and takes samples
before index 0 and after the last one as zero. The capture row keeps
capturing during the reset, so the bench drives zero there to match.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``dtc_model.py``
     - delay line, FIR, swap, reference, correlator, dump words and store,
       envelope, error, loop in every mode, history, at 6, 8, 10 or 12 lags
   * - ``coefficients.py``
     - the host's coefficient table for a sample rate and an analog band
   * - ``stimulus.py``
     - band-limited noise at given analog delays, quantized to 8 bits
   * - ``make_cases.py``
     - the loop and estimator cases in ``tests/cases``, and the twelve-lag
       derivative's in ``tests/cases/lags12``
   * - ``check_loop.py``
     - the capture and convergence study below, and with ``--lags 12`` the
       derivative's (*Loop study at twelve lags*)

Band and coefficient tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both modes use one analog band, 236 to 268 MHz. At 140 MHz it lies in
Nyquist zone 4, where the spectrum is inverted and folds to 12 to 44 MHz.
At 112 MHz it lies in zone 5 and folds upright to 12 to 44 MHz. The aliases
stay 12 MHz or more from DC and from Nyquist in both modes. We chose the
band for the following reasons:

* The quadrature reference is a seven-tap Hilbert filter whose gain is
  about 1.15 at 0.1 fs, 1.0 at 0.19 fs and 0.84 at fs/4. A gain other than
  1 makes the envelope power ripple at twice the carrier across the lags.
  At a carrier of fs/4 that ripple leaves ``P[c+1] - P[c-1]`` untouched,
  and the further the carrier is from fs/4 the more it changes the
  estimator's gain, up to a reversed sign. The band centre folds to 28 MHz
  in both modes, which is fs/4 in mode B and 0.2 fs in mode A.
* The band is 32 MHz wide, so that the envelope power of a flat band falls
  to 0.84 of the peak one lag away in mode A and to 0.76 in mode B. With a
  narrow band the three central lags are nearly equal, and the largest lag
  jumps between neighbours with the frame's noise.
* A band at 178 to 198 MHz (zones 3 and 4) leaves mode A 30/64 sample off
  after 12 frames (``python3 model/check_loop.py --band 178 198``).

Each table holds entry *f* for a delay of *f*/64 sample of the analog
signal. A component at analog frequency F appears at its folded frequency,
and a delay of *t* samples turns its phase by 2 pi F *t* / fs. The host fits
the six taps by least squares to that phase at the folded frequency, with a
weak pull towards zero outside the band to keep the taps small, and rounds
them to 10 bits. This gives the zone's phase term and, in an even zone, the
inverted spectrum. Entry 0 is the impulse at tap 2. An entry misses its
wanted phase over the band by at most 7.5 degrees in mode A and 8.4 degrees
in mode B. One step of 1/64 sample turns the band centre's carrier by
10 degrees in mode A and 13 degrees in mode B.

Loop study
~~~~~~~~~~

The cases run 14 frames at ``LAGS`` = 10. Every lane starts at 20 samples,
and the residuals are +5 (lane 0), -5 (lane 1) and +2.5, -1.25, +0.3,
-2.7, 0 and +1.0 samples (lanes 2 to 7). ``GAINS`` is ``0x00004C09``
(``kp`` = 9, ``ki`` = 76). The delay loaded after frame *k* takes effect at
boundary *k* + 2, so for an estimator gain of 1 the loop's poles are the
roots of z**3 - z**2 + (kp + ki)/256 z - kp/256, and these gains place all
three within 0.41 of the origin. Every shift is 3. The 8-bit samples have
an rms of 32, so the 4-bit values have an rms of about 4 and clip at 1.75
times that.

The table gives ``LANE_DELAY`` minus the target in 1/64 sample, for lanes
0 and 1 and the largest magnitude among lanes 2 to 7. It comes from
``python3 model/check_loop.py``, which also lists every lane.

.. list-table::
   :header-rows: 1

   * - frame
     - A, lane 0
     - A, lane 1
     - A, lanes 2 to 7
     - B, lane 0
     - B, lane 1
     - B, lanes 2 to 7
   * - 0
     - -320
     - 320
     - 172.8
     - -320
     - 320
     - 172.8
   * - 1
     - -320
     - 320
     - 172.8
     - -320
     - 320
     - 172.8
   * - 2
     - -235
     - 214
     - 108.8
     - -235
     - 214
     - 117
   * - 3
     - -159
     - 119
     - 60
     - -159
     - 119
     - 79
   * - 4
     - -83
     - 66
     - 22
     - -83
     - 66
     - 41
   * - 5
     - -28
     - 31
     - 6
     - -49
     - 31
     - 25
   * - 6
     - -14
     - 14
     - 3
     - -33
     - 14
     - 6
   * - 7
     - -6
     - 6
     - 4
     - -14
     - -5
     - 3.2
   * - 8
     - -4
     - 4
     - 1.8
     - -6
     - -8
     - 2.2
   * - 9
     - -2
     - 2
     - 1.8
     - -2
     - -6
     - 1.2
   * - 10
     - 1
     - -1
     - 2.2
     - -1
     - -4
     - 1.2
   * - 11
     - 3
     - -2
     - 1.2
     - -1
     - -3
     - 1.2

Both modes capture the residuals of +5 and -5 samples. Every lane stays
within 3/64 sample of its target from frame 9 on in mode A and from frame 11
on in mode B. Frames 0 and 1 are measured with the delay that the lane
reset set (0), because the start delay loaded after frame 0 takes effect at
boundary 2, so their errors are forced to 0 and rows 0 and 1 are equal.

With the mode A table in mode B the loop still centres the envelope, but
lane 4 stays 12/64 sample off, the lanes with a fractional delay end with
their carrier 52 to 88 degrees off at the central lag, and table entries
miss their wanted phase by up to 180 degrees, so mode B needs its own
table.

Twelve-lag derivative (release 1.4)
-----------------------------------

A station with longer baselines needs a wider capture range than the
+-5 samples of release 1.3. The derivative is the same block at the top of
the accepted range, ``LAGS`` = 12, which captures +-6 samples. It is a
second product built from the same checkout, laid out anew at both levels.
Release 1.3 kept building byte for byte beside it until release 1.5, which
lays out both products again. Every
rule and limit of this plan holds for the derivative unless this section
says otherwise. The clocks, modes and resets, the ports and their budgets,
the latency of nine cycles, the throughput, the floorplan limits, the
routing layers, the power grid with its 2.0% and 1.0% split and the
clock-tree targets are release 1.3's. Figures marked *estimate* are first
estimates, which the first synthesis of the derivative replaces. The
design is never padded or cut to meet them.

Names
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - file
     - what it is
   * - ``dtc_antenna_lags12``
     - ``rtl/dtc_antenna_lags12.sv``
     - the hardened partition, a fork of ``dtc_antenna`` with ``LAGS`` = 12
       and the 512-word dump store
   * - ``cresco_dtc_lags12``
     - ``rtl/cresco_dtc_lags12.sv``
     - the top, a fork of ``cresco_dtc`` with ``LAGS`` = 12, ``ID``,
       ``CONFIG`` and ``SCAN_TOP`` = 12, and four ``dtc_antenna_lags12`` as
       ``u_ant0`` to ``u_ant3``
   * - ``dtc_dump_store_512x32``
     - ``rtl/dtc_dump_store_512x32.sv``
     - release 1.3's dump store with a 9-bit write pointer and read address
       and a ring of 21 slots
   * - ``dtc_sram_1p_512x32``
     - ``rtl/dtc_sram_1p_512x32.sv``
     - the 512 x 32 memory on the kit's 1P 256x64 (``u_macro``), see
       *Dump store memory*

The partition and the top are forks of release 1.3's files, and release
1.3's files carry no generate block for the derivative. Release 1.3 had to
build byte for byte while release 1.4 stood: ``make check-release-1.3``
held its synthesized netlists and final DEFs to the release run's digests.
Synthesis names every cell below a generate block after the block
(``genblkN.*`` or ``g_x.*``), so wrapping a base instance in one would
have renamed release 1.3's cells. Every
unit below the partition and the top that does not change is shared with
release 1.3 and takes ``LAGS`` as a parameter. Two more units differ in
their values: the partition's register decode (the dump window at local
``0x200`` and a 9-bit store address) and the top's housekeeping registers
(``ID`` and ``CONFIG``). Both take parameters whose defaults are release
1.3's values (``dtc_part_regs`` ``STORE_BITS`` = 8, ``dtc_reg_port``
``ID_VALUE`` and ``CONFIG_VALUE`` = 0), since a synthesis of both base
levels with them gave release 1.3's synthesized netlists byte for byte
(``af791ecb...`` and ``96056160...``).

The derivative's levels carry their own names in every view (netlist, LEF,
Liberty, GDS, SDC), so that a chip never sees two different macros under
one name. Their other files follow the names:

* sign-off configurations ``signoff/dtc_antenna_lags12.toml`` and
  ``signoff/cresco_dtc_lags12.toml``, with the locked limits in
  ``signoff/*_lags12.limits.toml``
* design descriptions ``designs/dtc_antenna_lags12.json`` and
  ``designs/cresco_dtc_lags12.json``
* constraints ``constraints/dtc_antenna_lags12_{flow,func_a,func_b,shift}.sdc``
  and the same four for ``cresco_dtc_lags12``, and no new
  ``constraints/*.tcl``, because release 1.3's flow keys hash those files
* flow folders ``flow/dtc_antenna_lags12/`` and ``flow/cresco_dtc_lags12/``,
  building into ``build/dtc_antenna_lags12`` and ``build/cresco_dtc_lags12``
  beside the base's levels. The shared flow scripts are used as they are;
  since release 1.5 the tops' clock scripts in ``flow/cresco_dtc`` serve
  both products.

Lags and alignment
~~~~~~~~~~~~~~~~~~

Lag *j* sits at offset *j* - 6, from -6 to +5. A residual of -6 samples
puts the envelope peak on lag 0, and a residual of +6 puts it one lag
beyond lag 11, which is then the largest. The envelope power of our band
falls to 0.84 of the peak one lag away in mode A and to 0.76 in mode B, so
the last lag still stands well above the others. The integer step
64 (*J* - 6) runs from -384 to +320, within the estimator's 10-bit error.

The reference reaches every partition port as in release 1.3, in the cycle
after edge *m* + 8. Only the partition's own lane line (``LAGS``/2 = 6
stages) and its dump strobes (correlator boundary and dump start at frame
edges ``LAGS``/2 + 8 and ``LAGS``/2 + 9) follow ``LAGS``, so the top's
reference path does not change. A reference delayed one sample more would
put lag *j* at *j* - 7, and the loop would then hold every lane one sample
late (*Loop study at twelve lags*).

Main sizes at twelve lags
~~~~~~~~~~~~~~~~~~~~~~~~~

* **Dump ring.** At 12 lags a slot holds 24 words. Release 1.3's 256-word
  store would keep ten slots and nine complete integrations, one short of
  ten. The derivative's store holds 512 words, so ``NS`` =
  floor(512 / 24) = 21 slots (words 0 to 503, words 504 to 511 are never
  written) and 20 complete integrations.

  .. list-table::
     :header-rows: 1

     * - product
       - ``LAGS``
       - store words
       - slots
       - complete integrations
     * - release 1.3
       - 10
       - 256
       - 12
       - 11
     * - release 1.3's store at 12 lags
       - 12
       - 256
       - 10
       - 9, too few
     * - derivative
       - 12
       - 512
       - 21
       - 20

* **Accumulators.** Unchanged at 20 bits, since a sum does not depend on
  the number of lags.
* **Dump bus.** Each partition sends 2 x 2 x 12 = 48 sums a frame as 120
  bytes (release 1.3: 100). The stream starts after frame edge 15 and its
  last byte leaves near edge 135, within the 256 cycles after
  ``ref_frame`` that the interface allows, so the receivers are complete
  long before the estimator starts after edge 287.
* **Estimator schedule.** A lane's work takes ``LAGS`` + 45 steps, and the
  eight lanes take 456 cycles (release 1.3: 440). The work on frame *k*
  starts at sample index 4096(*k* + 1) + 288 and arms the partitions near
  index 4096(*k* + 1) + 745, so it ends well inside the window that
  closes at 4096(*k* + 1) + 1024 (*Estimator schedule*).
* **Dump store reads.** An entry is written every fifth cycle, and a host
  read waits for a cycle without a write, at most 2 ``LAGS`` = 24 cycles
  by the interface's bound. The half-select adds no cycle, so a partition
  answers within 40 cycles as in release 1.3.
* **Cells** (synthesized, estimate). Release 1.3's first synthesis grew by
  948 cells a lag in the partition and 293 at the top from 8 to 10 lags,
  which gives 17,699 and 12,335 at 12. We plan 17,700 for
  ``dtc_antenna_lags12`` and 12,800 for ``cresco_dtc_lags12``, so all
  levels hold about 83,600 cells, macros included.
* **Flops** (estimate). About 3,150 a partition (release 1.3: 2,809), since
  the lag accumulators and their shadows grow from 1,600 to
  2 x 2 x 2 x 12 x 20 = 1,920 flops. About 6,100 at the top (release 1.3:
  5,513), since the four dump receivers grow from 2,560 to
  4 x 4 x 12 x 16 = 3,072 flops.

Dump store memory
~~~~~~~~~~~~~~~~~

The dump store is the only memory that changes. We read the kit's slow
Liberty views (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/``, files
``*_slow_1p08V_125C.lib``, the ``A_CLK`` to ``A_DOUT`` arcs over their
whole tables of clock slew and load) and the LEF views beside them
(``libs.ref/sg13g2_sram/lef/``) for the sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - read data after the clock, slow (rise, fall)
     - 7.142 - t x 1.05 - 0.2 at the latest t
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,720
     - 6.38 to 6.69 ns, 6.27 to 6.55 ns
     - -0.08 ns, before setup
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 93,181
     - 5.15 to 5.46 ns, 5.04 to 5.32 ns
     - 1.21 ns
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (release 1.3)
     - 416.64 x 118.78
     - 49,488
     - 5.13 to 5.44 ns, 5.02 to 5.30 ns
     - 1.23 ns

The 1P 512x32 leaves no time for the read register's setup in a
7.142-ns cycle with 5% OCV and 0.2 ns of uncertainty, so its read would
fail in func_a. The derivative therefore builds its 512 x 32 store on the
1P 256x64, the history RAM's macro, behind ``dtc_sram_1p_512x32``, and
needs no timing exception:

* The ports are ``clk``, ``enable``, ``write``, ``addr[8:0]``,
  ``write_data[31:0]`` and ``read_data[31:0]``. ``A_DLY`` is tied high and
  the BIST inputs are held inactive, as in every wrapper.
* Word *w* lies in row *w* >> 1, the even word in bits 31:0 and the odd
  word in bits 63:32, so the row is ``addr[8:1]``.
* A write drives ``A_DIN = {write_data, write_data}`` and sets the bit
  mask on the half that ``addr[0]`` selects (``A_BM`` bits 63:32 for an
  odd word, 31:0 for an even one), so the other half of the row keeps its
  data.
* A read registers ``addr[0]``, loaded only by a read (``enable`` and not
  ``write``), so the select holds with the read data through later
  writes. ``read_data`` is ``A_DOUT[63:32]`` when that bit is 1 and
  ``A_DOUT[31:0]`` when it is 0.

The select comes from a register, so only the data inputs of the
multiplexer lie on the read path. The kit's ``sg13g2_mux2_1`` takes up to
0.40 ns from a data input at the slow corner for input slews up to
0.17 ns and loads up to 39 fF (its slow Liberty view), which leaves about
0.8 ns of the 1.21 ns for setup and clock skew. This is an estimate until
the derivative's first timed layout. The 2P RAM's read in release 1.3
leaves 1.09 ns with no logic. The multiplexer and the store's read
register therefore stand beside the macro's pins.

The 256x64 adds 43,693 um2 to the partition's macros, 189,447 um2 in all
with the 2P 256x32 (release 1.3: 145,755). Every other memory, its wrapper
and its place stay as in release 1.3, so the derivative has 13 SRAMs.

Scan
~~~~

The chain rules are release 1.3's, with at most 560 flops a chain.

* Partition: six chains (``SCAN_PART`` = 6) of about 525 flops (estimate).
* Top: about 6,100 flops, less about 40 in the clock switch that are not
  scanned and about 170 in the housekeeping chain, leave about 5,890 for
  the lane chains. Ten lane chains would hold about 589 each, under the
  specification's 600 but past our 560. The top therefore has eleven lane
  chains of about 535 and one housekeeping chain, ``SCAN_TOP`` = 12
  (estimate).
* ``S`` = 4 x 6 + 12 = 36. Chains ``6p`` to ``6p+5`` run through
  ``u_ant<p>`` and chains 24 to 35 through the top, and the east edge
  carries 2 x 36 + 3 = 75 test pins (release 1.3: 73).

``S`` is fixed after the first synthesis, at no more than 560 flops a
chain. The derivative is a new chip's block and is not pin-compatible with
release 1.3.

Floorplan
~~~~~~~~~

The floorplan is release 1.3's, with a larger partition. The rule for the
partition's width follows from the built channels and band. With
partitions of W x H, channels of 29.76 um between columns and 29.82 um
between rows, and the 417.88-um band, the die is 2W + 3 x 29.76 wide and
2H + 2 x 29.82 + 417.88 high. A ratio of 1.5 gives
2W + 89.28 = 3H + 716.28, so W = 1.5 H + 313.5 um.

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - rule
   * - partition cells
     - 375,000 um2
     - 17,700 cells at about 21.2 um2 a cell after tree and repair
       (release 1.3's routed partition: 325,013 um2 for 15,546 synthesized
       cells, 20.9 um2)
   * - partition macros
     - 189,447 um2
     - one 2P 256x32 (96,267 um2) and one 1P 256x64 (93,181 um2)
   * - partition core
     - 1,065,000 um2
     - (cell area after tree and repair + macro area) / 0.53
   * - partition outline
     - 1,430 x 745 um
     - W x H = core area and W = 1.5 H + 313.5 um, which gives
       H = 744.6 um and W = 1,430.4 um
   * - die
     - about 2,950 x 1,967 um
     - 2 x 1,430 + 89.28 = 2,949.28 um by 2 x 745 + 477.52 = 1,967.52 um,
       1.499:1

The flow's outline step sets the final outline from the derivative's own
placed area by the same rule, at 53 +- 2% utilization. From the first
synthesis (17,438 cells, 294,176 um2 before the tree and repair) it gave a
partition of 1,436.16 x 748.44 um (52.9% planned, 52.5% on the routed
partition) and a die of 2,961.60 x 1,974.40 um (1.500:1). The RTL is frozen
with that outline, and both derivative sign-off configurations hold it as a
``die_area_um2`` goal: at most 1,074,880 um2 for the partition and
5,847,384 um2 for the die.

* The 1P 256x64 stands along the partition's north edge at the inner
  corner, pins facing south into the correlator, with its 45-um strip. It
  is 784.48 um wide, so 645 um of the north edge remain west of it for
  the channelizer pins and the 280-um window of bus, reset and scan pins.
* The 2P RAM stands along the south edge at the outer corner, flipped
  (MX), as in release 1.3.
* The band, the keep-out, the pin edges of the top, the routing layers,
  the power grid and the clock structure are release 1.3's.
* The duty-cycle swap step counts every partition pin with the signed
  offset of the partition's timing view (design review W1), at both tops
  since release 1.5.

Registers
~~~~~~~~~

A host must tell the two products apart, since their dump stores differ
in size and slot layout. On the derivative ``ID`` reads ``0x44544302`` and
a new read-only register ``CONFIG`` (``0x0004``) gives ``LAGS`` in bits
4:0. On release 1.3 ``0x0004`` is unmapped and reads 0, so a host reads
``CONFIG`` = 0 as release 1.3's layout at ten lags. The dump-store window
of a partition moves to local ``0x200`` + *w* for *w* from 0 to 511, and
``DUMP_SLOT`` gives slots 0 to 20. The interface note gives every field.

Loop study at twelve lags
~~~~~~~~~~~~~~~~~~~~~~~~~

The model runs the derivative with ``LAGS`` = 12 and its 512-word store,
and ``make cases`` writes its cases into ``tests/cases/lags12``. The loop
cases are release 1.3's, with lanes 0 and 1 starting at +6 and -6 samples.
The table comes from ``python3 model/check_loop.py --lags 12`` (also run
by ``make model``) and gives ``LANE_DELAY`` minus the target in 1/64
sample.

.. list-table::
   :header-rows: 1

   * - frame
     - A, lane 0
     - A, lane 1
     - A, lanes 2 to 7
     - B, lane 0
     - B, lane 1
     - B, lanes 2 to 7
   * - 0
     - -384
     - 384
     - 172.8
     - -384
     - 384
     - 172.8
   * - 1
     - -384
     - 384
     - 172.8
     - -384
     - 384
     - 172.8
   * - 2
     - -278
     - 257
     - 108.8
     - -278
     - 257
     - 117
   * - 3
     - -183
     - 143
     - 60
     - -183
     - 143
     - 79
   * - 4
     - -109
     - 71
     - 22
     - -109
     - 71
     - 41
   * - 5
     - -54
     - 38
     - 6
     - -54
     - 38
     - 25
   * - 6
     - -18
     - 21
     - 3
     - -18
     - 21
     - 6
   * - 7
     - -2
     - 2
     - 4
     - -2
     - 2
     - 3.2
   * - 8
     - 0
     - -3
     - 1.8
     - 1
     - -1
     - 2.2
   * - 9
     - 2
     - -4
     - 1.8
     - 1
     - -1
     - 1.2
   * - 10
     - 1
     - -1
     - 2.2
     - 1
     - -1
     - 1.2
   * - 11
     - 0
     - 1
     - 1.2
     - 1
     - -1
     - 1.2

Both modes capture the residuals of +6 and -6 samples, each with its own
table. Every lane stays within 3/64 sample of its target from frame 10 on
in mode A and from frame 8 on in mode B, with at most 2.2/64 from there.
At frame 11 the lanes stand at:

.. list-table::
   :header-rows: 1

   * - mode
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - A
     - 0
     - 1
     - -1
     - 1
     - -1.2
     - -0.2
     - 0
     - 0
   * - B
     - 1
     - -1
     - 0
     - -1
     - -1.2
     - -1.2
     - 0
     - 0

The residual-zero cases start every lane at its target (3 to 250 samples,
half of them with a fraction) with residual 0. In both modes every lane
holds exactly 0 from frame 0 to frame 11. With the reference one sample
late at the correlator (lag *j* at *j* - 7) the same case in mode A
moves every lane by a sample, to +62 to +65/64 from frame 8 on, which is
the fault that *Lags and alignment* avoids. The mode A
table in mode B again leaves lane 4 12/64 sample off.

What has run for the derivative: the model and its cases. Its RTL,
bench runs, synthesis, layout and sign-off have not run yet, and the
design review gives the run that covers each of its findings.
