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
register it uses at that moment. By mode:

* idle: nothing is loaded and no history is written; ``D = MANUAL_DELAY``
  and ``X = D * 256``.
* manual: ``D = MANUAL_DELAY``, ``X = D * 256``, ``e = 0``.
* hold: ``e`` is computed, ``D`` and ``X`` are kept.
* loop: ``X = clamp(X + ki e, 0, 16383 * 256)``, then
  ``D = clamp((X + kp e + 128) >> 8, 0, 16383)``.

For *k* = 0 (the first frame after a lane reset) the error is forced to 0
and ``D`` and ``X`` are taken as in manual mode, since that frame holds
samples from before the reset. Outside idle, the estimator then writes each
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

Clocks and resets
-----------------

The clock switch gates each sample clock with a latch-based clock gate and
ORs the two. Each side's enable is a register in its own clock, set from the
select and from the other side's enable synchronized into that clock, so one
side is off before the other turns on. Rules:

* A housekeeping reset request is synchronized into each sample clock and
  clears that side's enable at a clock edge, so the gate's latch never sees
  its enable change near the closing edge.
* A side whose clock is absent (its presence flag is low) has its enable
  cleared asynchronously and counts as off. This is safe because a stopped
  clock rests low.
* The select reaching the switch changes only while no change is in
  progress and the target clock is present.
* In ``test_mode`` the switch is held on A and a test mux after it selects
  ``scan_clk``; the housekeeping tree has its own test mux.

``rst_lane_n`` resets the lane domain: the partitions' data path and
correlators, the estimator, the frame timer and the lane side of the
bridge. Host-set lane registers are kept. ``rst_hk_n`` resets the
housekeeping registers, the rate select, the switch enables (as above), the
host-set lane registers and the lane side of the bridge. Each reset is
asserted asynchronously and released through a ``dtc_reset_sync`` in every
clock that it resets; in ``test_mode`` the synchronizers pass the pin
straight through. The top passes copies to each partition, asserted
asynchronously and released by a register.

Minimum reset lengths: ``rst_hk_n`` and ``rst_lane_n`` must each stay low
for at least 100 ns (five housekeeping cycles, eleven cycles of ``clk_b``).
That covers the synchronizers in every clock and the handshakes that they
clear.

Estimator schedule
~~~~~~~~~~~~~~~~~~

The estimator finishes its work on frame *k*, loads and arm included, by
sample index 4096(k + 1) + 1024. ``LANE_DELAY``, ``LANE_ERROR``,
``HIST_INDEX`` and ``FRAME_COUNT`` then hold the results of frame *k* until
sample index 4096(k + 2) + 1024 at the earliest.
