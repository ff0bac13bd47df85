Top clock tree balance
======================

Once the top routed, the clock measures (``make clock-measures``, flat
timing of both levels' routed netlists and extracted wires) showed the lane
clock's skew across partitions and top far over its limit of 0.6 ns. On the
layout of commit ``fe62c0a``::

  func_a  slow    clk_a  16729  2.748           4.077      1.854         1.329  125      pass FAIL FAIL
  FAIL func_a slow: skew 1.329 ns, from u_ant1/u_coarse_delay.use_memory[0][0]$_DFF_P_/CLK to g_dump[0].u_receiver.store_q[220]$_DFF_P_/CLK

The sign-off command's clock check failed for the same reason: the port
budgets count from the mean arrival of all the top's registers (3.40 ns),
and 146 of the 153 port registers stood more than 0.5 ns from it.

Cause
-----

Grouped by unit, the top's ungated registers arrived at 2.74 to 2.85 ns at
the slow corner, matched to the partitions' registers (2.70 to 2.87 ns), and
every register behind a clock gate 0.5 to 1.3 ns later: the dump receivers'
stores (640 flops behind one gate each) up to 4.08 ns, the estimator's lane
state up to 3.67 ns. The tree builder was given the gates' nets and the
hub's net in one run, and took each gate as a plain sink of the hub's tree.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - skew, slow (ns)
     - kept
   * - before (``fe62c0a``)
     - 1.064 to 1.329
     - \-
   * - after the tree, move each top gate up the tree above it to the net
       whose arrival puts its registers at the latest ungated one
       (39 of 44 gates moved)
     - 1.216
     - no: the moved gates loaded the upper nets with long wires and the
       ungated registers came 0.4 ns later
   * - the tree builder's ``-max_skew 0.3``
     - 1.416
     - no: it counts the gates as sinks and reported its own tree at 306 ps
   * - the tree builder's ``-balance_levels``
     - unchanged
     - no: its help says it always balances gated branches
   * - the gates' trees in a run of their own before the hub's tree
       (``d13a82c``)
     - 0.399
     - yes

The first clean ``make signoff`` of the two-run tree then found clock nets
of 46 sinks against the kit's fanout limit of 8: the repairs after the tree
took the first run's cells for data buffers and removed them. Those cells
are held as built since commit ``9ad3780``, which also leaves the top with
19,119 cells instead of 23,259.

Results
-------

Clock measures on the routed layouts of commit ``d13a82c``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - insertion, last sink (ns)
     - skew (ns)
     - duty-cycle distortion (ps)
   * - func_a slow
     - 3.478
     - 0.399
     - 131
   * - func_a typical
     - 2.133
     - 0.236
     - 99
   * - func_a fast
     - 1.382
     - 0.148
     - 61
   * - func_b slow
     - 3.462
     - 0.399
     - 130

Mode matching at the ADC port registers is 16 ps at the slow corner, 10 ps
at typical and 6 ps at fast, against 150 ps. On the layouts of commit
``9ad3780``, built from a clean checkout by ``make signoff``, insertion is
2.91 ns, skew 0.35 ns and mode matching 19 ps at the slow corner (0.15 ns
and 6 ps at fast).

The duty-cycle distortion (rising against falling insertion at the leaves)
is 130 ps at the slow corner on those layouts, against 60 ps; the partition
alone, from an ideal edge at its pin, gives 87 ps. At 16,647 of the 16,733
sinks the falling edge arrives later than the rising one, which narrows the
low phase. Traced along the lane clock's path at the slow corner, the
falling edge is 39 ps late at the clock switch's OR gate, 106 ps after the
test mux (``sg13g2_mux2_2``), 119 ps after the trunk and 122 ps at the
partitions' ``lane_clk`` pins, and the trees below add about 8 ps. The mux
drives the trunk's first wire, about 240 um to a ``sg13g2_buf_16``, and its
falling edge slows far more than its rising one under that load. A trial
that put an ``sg13g2_buf_4`` right behind the mux (not kept) brought the
distortion to 85 ps at the slow corner and 46 ps at fast, with skew 0.36 ns,
but its placement then missed setup by 0.41 ns in the flow, and there was no
time for the repair and a new sign-off run. The next steps are that buffer
with its timing repaired, and a mux and switch whose edges match. It stays
a listed miss.
