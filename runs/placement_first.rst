First placements
================

Both levels were taken through synthesis, scan swap, floorplan, macros,
power grid, global placement and scan stitching with ``make place-LEVEL
FLOW_THREADS=8``.

Partition
---------

The partition's outline came from the rule of the plan, with an assumed
growth of 15% for the tree and repair on top of the placed cell area: the
core is 1,324.80 x 710.64 um and the placed utilization 49.6%, so the 53%
target holds only if the growth is as assumed. The growth figure must be
replaced by the routed one.

Setup WNS was -0.073 ns, on the recovery check of ``rst_lane_n``, which
reaches the partition's reset pins through 17 small buffers from the inner
edge. Register-to-register paths had +0.37 ns. This is within the -0.36 ns
allowed at placement.

Top
---

The first run missed by 1.246 ns on ``u_lane_bus.request_addr_q[1]`` to
``u_lane_bus.lbus_rdata[2]``, 17 stages: the address fans out through eight
buffers, and the lane-register read multiplexer then crosses about 430 x 250
um of the band in one cycle. We registered that multiplexer's output before
the reply (``11eebd7``), which costs one lane cycle of a register read.

The second run missed by 2.461 ns on the estimator's envelope multiplier
(``u_estimator.u_envelope.b_q[3]`` to ``nibble0_q[19]``), with single gates
of 1.3 to 2.1 ns. The paths themselves are short; the gates are slow because
of wire length. The top's own cells were spread over the whole die through
every channel between the partitions: the envelope's 596 cells span 2,000 x
1,600 um, and the clock switch sat at the west edge instead of beside the
sample-clock pins. The placed cell count was 17,209, 5,545 of them flops.

The fix is in the floorplan: the top's logic must stay in the band and the
capture row, with the channels left to buffers, and the switch group placed
by script. That work is the next run.

Cell count
----------

Placed, the four partitions and the top hold 4 x 17,903 + 17,209 = 88,821
cells, 12% over the planned 79,000. The synthesized count was 74,961; scan,
buffering and the flow's repair add the rest. The count is reported as it
is.
