First synthesis and the choice of LAGS
======================================

We synthesized each level once at ``LAGS`` = 8 and once at 10, at the slow
corner (1.08 V, 125 C) with a 7.142-ns clock, every register kept and the
partition as a black box at the top. The counts include the macros and the
clock gates. The synthesis script was a scratch copy of the flow's, run on
commit ``31b4e64`` of the RTL with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - ``dtc_antenna`` cells
     - ``dtc_antenna`` flops
     - ``cresco_dtc`` own cells
     - ``cresco_dtc`` flops
     - all levels (4 partitions + top)
   * - 8
     - 13,907
     - 2,462
     - 11,163
     - 4,975
     - 66,791
   * - 10
     - 15,803
     - 2,809
     - 11,749
     - 5,513
     - 74,961

``LAGS`` = 12 is not allowed, since the dump ring would then keep only nine
complete integrations. Of 8 and 10, 10 comes nearest the planned 79,000
cells (5% under it, against 15% at 8), so ``LAGS`` is set to 10 in every
module and in the model, and the cases were generated again at 10.

The flop counts also fixed the scan ports: six chains of about 470 flops a
partition, and eleven chains at the top (ten lane chains of about 530 and
one housekeeping chain), so ``S`` = 35.

The counts before scan insertion, the tree and repair will grow in the
flow; the figure the specification compares with 79,000 is the placed
count, which the run table gives for each layout.
