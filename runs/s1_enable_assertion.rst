Clock-gate enable timing in the switch (S1)
===========================================

A housekeeping reset that clears a gate's enable asynchronously can change
the enable just before the sample clock rises, while the gate's latch is
closing, and give a short lane-clock pulse. The zero-delay pulse check at
the switch output cannot see this, because a simulated latch resolves at
once.

We added two assertions to ``dtc_clock_switch``: each enable may change only
while its own clock is high (just after the edge of its own flop) or while
that clock is absent. The switch's stand-alone rate-change bench (200
changes at random phases, back-to-back writes, housekeeping resets at random
points of a change, stopped clocks) was run on the design and on a copy in
which both enables are also cleared asynchronously by ``rst_hk_n``.

.. list-table::
   :header-rows: 1

   * - design
     - seeds
     - result
   * - as committed
     - 1, 2, 3
     - pass, minimum phase 3.571 ns, no assertion
   * - enables cleared asynchronously by the reset
     - 1, 2, 3
     - fail in every seed: ``enable_a changed while clk_a was low and
       running`` (first at 6.73 us in seed 1)

The enable path itself is a flop in the sample clock driving the gate, so
the timing analysis' clock-gating check covers its setup and hold against
the latch in every mode.
