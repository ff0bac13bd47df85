First synthesis of the twelve-lag derivative
============================================

We synthesized ``dtc_antenna_lags12`` and ``cresco_dtc_lags12`` once each at
commit ``d59b7c5``, with ``tools/synth.tcl`` as the flow runs it: slow
corner (1.08 V, 125 C), the level's flow SDC (7.142 ns on the lane clock),
every register kept, high effort and the smallest of four tries, on 4
threads. The partition has its two macros, the 2P 256x32 and the dump
store's 1P 256x64. The top was synthesized against a black box for each
partition, with no timing or area view, because the partition has no layout
yet. Its area therefore counts the top's own cells and its five macros
alone, and the paths into and out of ``u_ant0`` to ``u_ant3`` are timed
against synthesis's default guesses (outputs of a box valid at 0.4 of the
period, inputs due at 0.6) rather than a timing model.

Figures against the estimates
-----------------------------

Cells are counted as synthesis reports them, macros, clock gates and the
four boxes included, as in release 1.3's counts. "Without buffers" takes off
the ``sg13g2_buf_*`` cells. Worst slack is by ideal clocks and wires by
fanout alone, before any repair. Release 1.3's synthesis, run the same way,
is given beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dtc_antenna_lags12``
     - estimate
     - ``dtc_antenna`` (1.3)
     - ``cresco_dtc_lags12``
     - estimate
     - ``cresco_dtc`` (1.3)
   * - cells
     - 17,438
     - 17,700
     - 15,548
     - 13,112
     - 12,800
     - 12,203
   * - cells without buffers
     - 17,151
     -
     - 15,334
     - 12,735
     -
     - 11,828
   * - flops
     - 3,159
     - 3,150
     - 2,811
     - 6,166
     - 6,100
     - 5,654
   * - standard-cell area (um2)
     - 294,176
     -
     - 262,528
     - 368,019
     -
     - 339,332
   * - macro area (um2)
     - 189,447
     - 189,448
     - 145,755
     - 423,211
     -
     - 423,211
   * - worst slack / total (ns)
     - -1.316 / -135.3
     -
     - -1.340 / -134.9
     - -1.285 / -26.0
     -
     - -1.185 / -44.8

The partition's worst path is a lag accumulator, as in release 1.3
(``u_correlator.taps_i[13]`` to ``g_lane[1].sum_i[8][19]``, 30 stages), and
by synthesis's own estimate of the layout the partition meets 7.142 ns with
nothing to spare (release 1.3: 0.02 ns). The top's worst path is the
estimator's envelope multiplier (``u_envelope.a_q[0]`` to ``nibble3_q[19]``).
Its layout estimate misses by 0.29 ns on ``rst_hk_n`` into the clock
switch's synchronizer resets, as release 1.3's did by 0.30 ns.

The partition lies 1.5% under its cell estimate and 0.3% over its flop
estimate. The top lies 2.4% over its cell estimate. It gains 512 flops
(four dump receivers of 128 more) and 909 cells against release 1.3. The
four partitions and the top's own 13,108 (the boxes left out) hold
82,860 synthesized cells. Nothing was added or taken away to meet an
estimate. The netlists' digests are ``20512b5d7ad3`` (partition) and
``966253374125`` (top), and a second run gave the same.

The dump store's read path holds its budget. The router's timer on the
synthesized partition with the func_a SDC gives 5.408 ns from the macro's
clock to ``A_DOUT[32]`` (derate included), 0.257 ns through the half select
to ``u_dump_store.read_data[0]``, and +1.075 ns of slack with ideal clocks
and no wires.

Scan
----

* Partition: 3,159 flops on one tree, six chains of 526 or 527.
* Top: 6,166 flops. 51 of them belong to the clock switch and are not
  scanned, 135 are on the housekeeping tree and 5,980 on the lane tree. The
  split was checked on release 1.3's netlist, where it gives the 135 and
  5,468 of its stitched chains. With ``SCAN_TOP`` = 12 the stitch gives the
  housekeeping tree one chain of 135 and the lane tree eleven of 543 or 544.
  Ten lane chains would hold 598, over the 560 rule.

``SCAN_TOP`` stays 12, so ``S`` = 4 x 6 + 12 = 36.

Release 1.3 unchanged
---------------------

The derivative adds parameters to ``dtc_part_regs`` (``STORE_BITS``) and
``dtc_reg_port`` (``ID_VALUE``, ``CONFIG_VALUE``), whose defaults are
release 1.3's values. Both base levels were synthesized again with that RTL,
as the flow does, the top reading copies of release 1.3's routed partition
LEF and slow Liberty. The netlists' SHA-256 digests are those of the release
run:

.. list-table::
   :header-rows: 1

   * - netlist
     - digest
   * - ``dtc_antenna/synth.v``
     - ``af791ecb0f6fdf4ed4a77b054cacf797f07be4b3548a55c3e2a4c4c08c94d6a9``
   * - ``cresco_dtc/synth.v``
     - ``960561606944df39d18cd95b4b2f03c64eaa717ca85faaa5494545a110f9d8f0``

The unchanged checkout gave the same digests on 4 threads, so the thread
count does not move the netlist.

Commands
--------

The flow's make rules do not cover the derivative's levels yet, so the
recipe of ``tools_synthesis`` in ``tools/tools.mk`` was run by hand from the
checkout's root with the variables that ``flow/flow.mk`` gives a level:

* ``SYNTH_TOP`` the level, ``SYNTH_OUT=build/LEVEL``, ``SYNTH_THREADS=4``;
* ``SYNTH_FILES`` the ``files`` of the level's design description;
* ``SYNTH_SDC=constraints/LEVEL_flow.sdc``;
* ``SYNTH_LIBS`` the slow Liberty of the standard cells and of the level's
  macros (partition: ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
  ``RM_IHPSG13_1P_256x64_c2_bm_bist``; top: ``RM_IHPSG13_1P_64x64_c2_bm_bist``
  and ``RM_IHPSG13_1P_256x64_c2_bm_bist``);
* ``SYNTH_LEFS`` the technology LEF, the cell LEF and those macros' LEF;
* ``SYNTH_BLACKBOXES`` empty for the partition and ``dtc_antenna_lags12``
  for the top.

Other checks
------------

* Lint of both levels (Verilator 5.046, ``--lint-only -Wall``, with the
  kit's SRAM models) gives the same warnings as release 1.3's levels and no
  error.
* A scratch testbench of the top, outside the repository, ran in Verilator
  and in the simulator (four states). It read ``ID`` = 0x44544302,
  ``CONFIG`` = 12, 0 at 0x0005 and at local 0x100 and 0x1FF of a partition,
  and ``DUMP_SLOT`` over 24 frames, whose slot followed the frame number
  modulo 21. With the reference equal to every lane, lag 6 (offset 0) of
  both lanes held the peak in slots 0 and 1, and in slot 20 lane 0's lag 6
  read an ``I16`` of 0x2EEB against 126 in magnitude for lane 1's lag 0. A unit check of ``dtc_sram_1p_512x32`` on the kit's model
  wrote and read all 512 words, rewrote one half of every row and found
  the other half unchanged, and saw the read data hold through a write; it
  failed on a swapped bit mask and on a half select loaded by writes.
* Every derivative SDC of the partition reads on the synthesized netlist
  with no unmatched object. The top's are the same text as release 1.3's,
  and the flow SDC read in synthesis with release 1.3's two warnings.

Not run
-------

* Placement and every later stage. The flow folders of the derivative do
  not exist yet.
* The top against a timing view of the partition, for want of a layout.
* The testbench ``cresco_dtc_lags12_tb``, which is not written yet,
  equivalence, and the early sign-off run.
* ``make check-release-1.3``, which needs release 1.3 built through its
  layouts in the build folder. Only the synthesized netlists were compared.
* Timed unplaced, the partition's ``rst_lane_n`` reaches 449 reset pins
  through one ``sg13g2_buf_2`` that synthesis inserted, with a recovery
  slack of -3.02 ns in func_a (release 1.3: the port drives 448 pins
  directly, -0.57 ns). The flow replaces such nets by its reset trees
  before repair, so this was not acted on.
