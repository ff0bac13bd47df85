CRESCO-DTC interface
====================

This note gives everything that is seen at the ports of ``cresco_dtc`` and
of its partition ``dtc_antenna``, and every register that the host can reach.
The arithmetic behind the values is defined in the plan (section
*Arithmetic*). Addresses are word addresses: each address holds one 32-bit
register, and unused bits read as zero, except in the coefficient table.
The twelve-lag derivative of
release 1.4 (``cresco_dtc_lags12``) is the same at every port and register
except where its own section, at the end, says otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_a``
     - in
     - 1
     -
     - 140 MHz sample clock, mode A. A stopped clock must rest low.
   * - ``clk_b``
     - in
     - 1
     -
     - 112 MHz sample clock, mode B, asynchronous to ``clk_a``. A stopped
       clock must rest low.
   * - ``clk_hk``
     - in
     - 1
     -
     - 50 MHz housekeeping clock
   * - ``rst_hk_n``
     - in
     - 1
     - async
     - housekeeping reset, active low
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``adc_data``
     - in
     - 64
     - lane
     - lane *n* samples at ``[8n+7:8n]``, two's complement
   * - ``adc_ovr``
     - in
     - 8
     - lane
     - overrange flag of lane *n* at bit *n*
   * - ``adc_ref_data``
     - in
     - 8
     - lane
     - reference lane sample, two's complement
   * - ``adc_ref_ovr``
     - in
     - 1
     - lane
     - reference overrange flag
   * - ``chan_data``
     - out
     - 64
     - lane
     - delayed lane *n* at ``[8n+7:8n]``
   * - ``chan_valid``
     - out
     - 8
     - lane
     - lane *n* output valid
   * - ``reg_req``
     - in
     - 1
     - clk_hk
     - register request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - clk_hk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - clk_hk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_hk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_hk
     - high for exactly one cycle when a request completes
   * - ``reg_rdata``
     - out
     - 32
     - clk_hk
     - read data, valid in the cycle in which ``reg_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` into every tree and bypasses the reset
       synchronizers
   * - ``scan_in``
     - in
     - S
     - scan_clk
     - chain inputs; chains ``6p`` to ``6p+5`` run through ``u_ant<p>``,
       chains 24 to 34 through the top's own registers
   * - ``scan_out``
     - out
     - S
     - scan_clk
     - chain outputs (driven low until the flow stitches the chains)

The lane clock is ``clk_a`` in mode A and ``clk_b`` in mode B. ``S`` is 35
(parameters ``SCAN_PART`` = 6 chains a partition and ``SCAN_TOP`` = 11).
Functional inputs must be held at a defined level in every mode.

Lane data path timing
~~~~~~~~~~~~~~~~~~~~~

Lane-clock edges are numbered by the sample index *n* (see the plan). The
ADC sample of index *n* is the value on ``adc_data`` sampled by edge *n*.
With delay *d* and fraction 0, it appears on ``chan_data`` after edge
*n* + *d* + 8 and is sampled by the channelizer at edge *n* + *d* + 9. This
holds for every delay from 0 to 255 and both lanes of every partition.

``chan_valid[n]`` is low in reset and rises together with the first output
word computed after the lane reset: the channelizer samples it low at every
edge up to edge 2 of the sample index and high from edge 3 on. It then stays
high in every cycle while the lane clock runs. The first 263 output words after a lane reset
(delay line and FIR taps not yet filled) carry unspecified data.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port runs on ``clk_hk``.

* The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` stable, and holds them until it samples ``reg_ack`` high.
  It then drops ``reg_req`` for at least one cycle.
* A request is accepted only after ``reg_req`` has been seen low since the
  previous acknowledge, so a request held one cycle too long is never served
  twice.
* A housekeeping register (address below ``0x1000``) is acknowledged in the
  second cycle after the request is first sampled.
* A lane register (``0x1000`` and above) crosses to the lane clock. It
  normally completes within 40 housekeeping cycles.
* Writes to read-only registers and to unmapped addresses are acknowledged
  and ignored. Reads of unmapped addresses return zero.

Housekeeping registers
----------------------

These live in ``clk_hk`` and are reset by ``rst_hk_n`` alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x44544301``
     - block identifier and version
   * - ``0x0001``
     - ``RATE``
     - RW
     - 0
     - bit 0 ``sel`` (0 = mode A, 1 = mode B); reads return the last value
       written
   * - ``0x0002``
     - ``STATUS``
     - RO, W1C
     - see text
     - bit 0 ``a_present``, bit 1 ``b_present``, bit 2 ``switch_busy``,
       bit 3 ``active`` (1 while B is the switch's target, its enable is on
       and ``clk_b`` is present, otherwise 0), bit 4 ``rate_pending``,
       bit 5 ``lane_in_reset`` (``rst_lane_n`` seen through two ``clk_hk``
       flops, which ``rst_hk_n`` clears), bit 8 ``timeout`` (sticky, cleared
       by writing 1), bit 9 ``lane_busy`` (an abandoned lane transfer is
       still draining)
   * - ``0x0003``
     - ``SCRATCH``
     - RW
     - 0
     - free for the host

Rate select
~~~~~~~~~~~

A write of ``RATE`` is acknowledged at once. The new select reaches the
clock switch when no change is in progress and the target clock is present;
until then ``rate_pending`` is 1. A side whose clock is absent counts as off,
so the switch can always leave a stopped clock. Writes during a change
replace the pending value: only the last one is applied, and a write of the
side that is already active cancels a pending change. A housekeeping reset
returns the select to A and restarts the lane clock on ``clk_a``. The host
must reload the coefficient table after a change of rate.

``switch_busy`` is 1 from the cycle in which a new select reaches the
switch until the switch has settled on it, and also while the switch
starts after a housekeeping reset or after ``test_mode`` falls. After
``test_mode`` falls the housekeeping registers, the rate select among them,
hold what scan left in them, and the switch settles on the side that the
rate select holds within 32 ``clk_hk`` cycles while that clock runs. The
host should reset or rewrite the registers before use.

Clock presence
~~~~~~~~~~~~~~

Each sample clock has a four-bit counter whose top bit is synchronized into
``clk_hk``. A clock is present while that bit has changed within the last 16
housekeeping cycles. After ``rst_hk_n`` both flags read 1 until the first
window has passed.

Lane registers
--------------

Lane registers are reached through the bridge (one transfer outstanding).
Registers marked *host* are set by the host and reset only by ``rst_hk_n``,
so a lane reset alone leaves them as they are. All other lane state is
reset by ``rst_lane_n``.

Test mode gives the lane registers no function. The bridge's lane side and
the partitions then run on ``scan_clk``, and a lane access while
``test_mode`` is 1 has no specified outcome. After ``test_mode`` falls the
lane registers and the transfer state behind them hold what scan left, so
``rst_lane_n`` must be applied before the first lane access, and the
registers marked *host* reset or rewritten before they are used.

Top lane registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x1000``
     - ``LOOP_CTRL``
     - RW host
     - 0
     - bits 1:0 ``mode``: 0 idle (no loads), 1 manual, 2 hold, 3 loop
   * - ``0x1001``
     - ``GAINS``
     - RW host
     - ``0x00004080``
     - bits 7:0 ``kp``, bits 15:8 ``ki``, both in units of 1/256
   * - ``0x1002``
     - ``REF_SHIFT``
     - RW host
     - 0
     - bits 2:0, right shift of the reference requantizer
   * - ``0x1003``
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames completed since the lane reset
   * - ``0x1004``
     - ``LOAD_MISS``
     - RO
     - 0
     - boundaries at which the load was incomplete, so no lane swapped
   * - ``0x1005``
     - ``HIST_INDEX``
     - RO
     - 0
     - bits 7:0, history address of the next estimate
   * - ``0x1006``
     - ``REF_OVR``
     - RO
     - 0
     - reference overrange count of the last complete frame (bits 12:0)
   * - ``0x1010 + n``
     - ``MANUAL_DELAY[n]``
     - RW host
     - 0
     - bits 13:0, delay of lane *n* in 1/64 sample (integer 13:6, fraction
       5:0); used in manual mode; idle and manual also set the loop's
       integrator from it at each copy (plan, *Loop*)
   * - ``0x1018 + n``
     - ``LANE_DELAY[n]``
     - RO
     - 0
     - bits 13:0, the delay most recently loaded for lane *n*
   * - ``0x1020 + n``
     - ``LANE_ERROR[n]``
     - RO
     - 0
     - bits 15:0, the last error of lane *n* in 1/64 sample, signed
   * - ``0x1100 + 2f``
     - ``COEF_LO[f]``
     - RW
     - none
     - bits 31:0 of coefficient table entry *f* (0 to 63)
   * - ``0x1101 + 2f``
     - ``COEF_HI[f]``
     - RW
     - none
     - bits 63:32 of entry *f*
   * - ``0x1200 + 0x200p + 2a``
     - ``HIST_LO[p][a]``
     - RO
     - none
     - history of antenna *p*, address *a*: lane 2p record
   * - ``0x1201 + 0x200p + 2a``
     - ``HIST_HI[p][a]``
     - RO
     - none
     - lane 2p+1 record

A coefficient entry holds ``c0`` at bits 9:0, ``c1`` at 19:10 and so on to
``c5`` at 59:50 (10-bit two's complement, 1.0 = 256); bits 63:60 are not
used, and are stored and read back as written.
Tap 0 multiplies the newest sample. A history record holds the loaded
delay at bits 13:0 and the error (signed, 1/64 sample) at bits 31:16.

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition *p* (``u_ant<p>``, lanes 2p and 2p+1) starts at ``0x2000 +
0x400p``; the offsets below are local addresses (10 bits).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CORR_SHIFT``
     - RW host
     - 0
     - bits 2:0 lane 0, bits 6:4 lane 1: right shift of the lane
       requantizer
   * - ``0x001``
     - ``OVR0``
     - RO
     - 0
     - lane 0 overrange count of the last complete frame (bits 12:0)
   * - ``0x002``
     - ``OVR1``
     - RO
     - 0
     - lane 1 overrange count
   * - ``0x003``
     - ``DUMP_SLOT``
     - RO
     - 0
     - bits 7:0 slot of the latest dump, bit 8 ``busy`` (that dump is still
       being written), bits 31:16 its frame number (low 16 bits)
   * - ``0x004``
     - ``ACTIVE0``
     - RO
     - 0
     - bits 13:0, the delay in force on lane 0; integer and fraction
       change together at the coefficient swap, seven lane edges after the
       delay line takes the new integer
   * - ``0x005``
     - ``ACTIVE1``
     - RO
     - 0
     - the delay in force on lane 1
   * - ``0x100 + w``
     - ``DUMP[w]``
     - RO
     - none
     - dump-store word *w* (0 to 255)

Dump store layout
~~~~~~~~~~~~~~~~~

The dump store is a ring of ``NS = floor(256 / (2 LAGS))`` slots of
``2 LAGS`` words. Frame *k* is written into slot ``k mod NS`` at words
``slot * 2 LAGS + lane * LAGS + j`` for lag *j*. A word holds the rounded
in-phase sum at bits 15:0 and the quadrature sum at bits 31:16. The slot in
``DUMP_SLOT`` is being written while ``busy`` is 1; every other slot holds a
complete integration once ``NS`` frames have passed, so ``NS - 1`` complete
integrations (15 at 8 lags, 11 at 10) can always be read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host access to the coefficient table while the estimator reads it
     - The estimator has priority; the host access waits for a free cycle
       (at most 8 cycles). A host write that lands between the estimator's
       reads of one frame is seen by the reads after it, so a table should
       be changed with the loop in idle or hold, or reloaded whole.
   * - host read of the dump store during a dump
     - Dump writes have priority and the read waits (at most ``2 LAGS``
       cycles). A read of the slot being written returns the old or the new
       word; the order is free. Every other slot is stable.
   * - host read of history during an estimate write
     - The write has priority and the read follows it, so a read of the
       address being written returns the new record.
   * - host write of ``MANUAL_DELAY`` while the loop loads
     - The estimator takes its copy of every ``MANUAL_DELAY`` at the start
       of its frame's work, at sample index 4096(k + 1) + 288. A write after that takes effect one frame later.
       A 32-bit write is never split.
   * - ``RATE`` write during a change
     - Held and replaced as above; never more than one change in flight.
   * - any access while ``rst_hk_n`` is low
     - Not acknowledged. The host must hold or drop its request; a held
       request is served after the reset. The port leaves reset through two
       ``clk_hk`` flops, so a request held through the reset, or raised in
       the first cycle after it, is first sampled at the third ``clk_hk``
       edge after ``rst_hk_n`` rises and acknowledged two cycles later (one
       more when the rise meets an edge). A coefficient-table write whose
       request is dropped at ``rst_hk_n`` may or may not have been written.
   * - lane access while ``rst_lane_n`` is low
     - Not acknowledged, and the time-out does not count. Housekeeping
       registers are served as usual. The housekeeping side samples the
       lane reset with two flops, so an answer already on its way may
       still be acknowledged up to 50 ns (2.5 ``clk_hk`` cycles) after the
       fall reaches them, which on the routed layouts is a few ns after the
       pin (the timed runs allow 10 ns).
   * - lane access with the lane clock stopped
     - Acknowledged after 128 housekeeping cycles with read data zero, and
       ``STATUS.timeout`` is set: the acknowledge comes in the 129th cycle
       after the request is first sampled (counted as for the second cycle
       of a housekeeping register), and the count runs only while
       ``rst_lane_n``, through its two flops, is high. The transfer stays in
       the bridge until it completes or ``rst_hk_n`` clears it
       (``STATUS.lane_busy``); meanwhile every further lane access is
       acknowledged in the second cycle with data 0 and sets
       ``STATUS.timeout`` again. A write that timed out may still take
       effect once the clock returns.
   * - lane access in the first cycle after ``rst_hk_n`` rises
     - Held until the lane side of the bridge has left reset in the
       restarted lane clock and the partition read chain has been flushed
       (64 lane cycles, longer than any partition access), then served
       normally.
   * - lane access in the first cycle after ``rst_lane_n`` rises
     - Served once the lane reset has passed its synchronizer; no old
       transfer can answer it.

Partition ports (``dtc_antenna``)
---------------------------------

Every signal below is registered at both ends. The top drives each
partition's inputs from registers and captures its outputs in registers,
except ``lane_clk``, ``rst_lane_n`` and the scan signals.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lane_clk``
     - in
     - 1
     - lane clock (``scan_clk`` in test mode)
   * - ``rst_lane_n``
     - in
     - 1
     - lane reset, asserted asynchronously, released synchronously by the
       top
   * - ``rst_host_n``
     - in
     - 1
     - reset of the host-set registers (from ``rst_hk_n``), asserted
       asynchronously, released synchronously by the top
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top
   * - ``adc_data``
     - in
     - 16
     - lane 0 at 7:0, lane 1 at 15:8, sample index *n* in the cycle after
       edge *n*
   * - ``adc_ovr``
     - in
     - 2
     - overrange flags, aligned with ``adc_data``
   * - ``ref_i``, ``ref_q``
     - in
     - 4 each
     - requantized reference, in-phase and quadrature; sample *m* in the
       cycle after edge *m* + 8
   * - ``ref_frame``
     - in
     - 1
     - high in the cycle after edge 4096k + 8 (with reference sample
       4096k), for every frame *k*
   * - ``chan_data``
     - out
     - 16
     - lane 0 at 7:0, lane 1 at 15:8; output *n* in the cycle after edge
       *n* + 7
   * - ``chan_valid``
     - out
     - 2
     - output valid, aligned with ``chan_data``
   * - ``dump_data``
     - out
     - 8
     - dump stream byte
   * - ``dump_valid``
     - out
     - 1
     - ``dump_data`` holds the next byte
   * - ``load_data``
     - in
     - 16
     - load word
   * - ``load_strobe``
     - in
     - 1
     - ``load_data`` and ``load_addr`` are valid
   * - ``load_addr``
     - in
     - 6
     - bits 5:3 lane (0 to 7), bits 2:0 word
   * - ``rbus_req``
     - in
     - 1
     - register access, one cycle
   * - ``rbus_write``
     - in
     - 1
     - 1 for a write
   * - ``rbus_addr``
     - in
     - 12
     - bits 11:10 partition, bits 9:0 local address
   * - ``rbus_wdata``
     - in
     - 8
     - bits 7:0 of the write data
   * - ``rbus_in_ack``, ``rbus_in_data``
     - in
     - 1, 8
     - return chain from the previous partition (tied low at ``u_ant0``)
   * - ``rbus_out_ack``, ``rbus_out_data``
     - out
     - 1, 8
     - return chain to the next partition (``u_ant3`` to the top)
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains (``scan_out`` driven low in the RTL)

Load bus
~~~~~~~~

One strobe carries one 16-bit word. Word 0 holds the delay (integer at
bits 7:0, fraction at 13:8), words 1 to 6 hold ``c0`` to ``c5`` at bits
9:0. Word 7 is the arm command and is taken by every partition whatever its
lane field. A partition writes the words of its two lanes into their shadow
sets. If it has been armed, it swaps shadow and active sets at the next
frame boundary (see the plan, *Delay load and swap*) and clears the arm.

Dump bus
~~~~~~~~

After the boundary that ends frame *k*, each partition sends the
``2 x 2 x LAGS`` 20-bit sums of frame *k* in the order lane 0 lag 0 I, lane
0 lag 0 Q, lane 0 lag 1 I, ..., lane 1 lag ``LAGS-1`` Q. The sums are
joined into one bit stream, least significant bit first, and sent as
``10 x LAGS`` bytes, least significant byte first. Bytes may have gaps. The
last byte leaves within 256 cycles of ``ref_frame``.

Register bus
~~~~~~~~~~~~

The bus carries only what the partitions use. ``CORR_SHIFT`` is the only
writable partition register, so ``rbus_wdata`` holds bits 7:0 of the host's
write data, and the return chain is one byte wide.

A partition answers a request whose partition field equals ``part_id``.
The answer is four beats on consecutive cycles, with ``rbus_out_ack`` high
in each. They carry the read data least significant byte first, or zeros
for a write. The partition takes the 32-bit value once, in the cycle before
the first beat, so the four bytes always belong to one value. The last beat
leaves the partition within 40 cycles of ``rbus_req``.

A partition that does not answer passes ``rbus_in_ack`` and
``rbus_in_data`` on with one register stage. Only one request is in flight,
so the beats of an answer never meet those of another. The top gathers the
four beats into one word and completes the access on the fourth. A lane
reset clears an answer in progress in the partitions and in the top.

Twelve-lag derivative (release 1.4)
-----------------------------------

The derivative ``cresco_dtc_lags12`` holds four ``dtc_antenna_lags12``
(``u_ant0`` to ``u_ant3``) and runs at ``LAGS`` = 12 with a 512-word dump
store in each partition. Everything in this note holds for it except what
this section gives. The tables below list only what differs.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port or name
     - release 1.3
     - derivative
   * - top module
     - ``cresco_dtc``
     - ``cresco_dtc_lags12``
   * - partition module
     - ``dtc_antenna``
     - ``dtc_antenna_lags12``
   * - ``scan_in``, ``scan_out`` of the top
     - ``S`` = 35, chains 24 to 34 through the top
     - ``S`` = 36 (``SCAN_PART`` = 6, ``SCAN_TOP`` = 12), chains ``6p`` to
       ``6p+5`` through ``u_ant<p>`` and chains 24 to 35 through the top

``S`` = 36 is a first estimate and may change at the derivative's first
synthesis, which fixes it at no more than 560 flops a chain. Every other
port of the top and of the partition has the name, width, clock and
timing given above.

Housekeeping registers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x44544302``
     - block identifier and version
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - ``0x0000000C``
     - bits 4:0 ``LAGS`` (12), other bits 0

On release 1.3 ``0x0004`` is unmapped and reads 0. A host that serves both
products reads ``CONFIG`` first. A value of 0 means release 1.3's layout
at ten lags (``DUMP[w]`` at local ``0x100`` + *w*, 12 slots of 20 words),
and a ``LAGS`` field of 12 means the layout below. ``CONFIG`` is answered
like every housekeeping register.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x003``
     - ``DUMP_SLOT``
     - RO
     - 0
     - bits 7:0 slot of the latest dump (0 to 20), bit 8 ``busy``, bits
       31:16 its frame number (low 16 bits)
   * - ``0x200 + w``
     - ``DUMP[w]``
     - RO
     - none
     - dump-store word *w* (0 to 511), at top address
       ``0x2000 + 0x400p + 0x200 + w``

Local offsets ``0x100`` to ``0x1FF`` are unmapped on the derivative and
read 0. Every other partition register is as above.

Dump store layout
~~~~~~~~~~~~~~~~~

The dump store is a ring of ``NS = floor(512 / (2 LAGS))`` = 21 slots of
24 words. Frame *k* is written into slot ``k mod 21`` at words
``slot * 24 + lane * 12 + j`` for lag *j* (offset *j* - 6), in the word
format of release 1.3. Words 504 to 511 are never written, and their read
data are unspecified. The slot in ``DUMP_SLOT`` is being
written while ``busy`` is 1. Every other slot holds a complete
integration once 21 frames have passed, so 20 complete integrations can
always be read.

Each read of ``DUMP[w]`` returns word *w* alone, and a dump write of a word
leaves every other word as it was, the other word of its memory row
included.

Other differences
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - derivative
   * - dump bus, a partition a frame
     - 40 sums as 100 bytes
     - 48 sums as 120 bytes, in the order given above; the last byte
       leaves within 256 cycles of ``ref_frame``
   * - host read of the dump store during a dump
     - waits at most 20 cycles
     - waits at most 24 cycles, with the same outcome
   * - ``LANE_ERROR`` and the error in a history record (1/64 sample)
     - -320 to +256
     - -384 to +320, since the integer step is 64 (*J* - 6)
