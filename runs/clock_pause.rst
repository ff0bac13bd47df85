Sample-clock pauses on the timed netlists (U3)
==============================================

In release 1.0 a sample clock that is absent has its gate enable cleared
asynchronously by its presence flag (plan, *Clock switch* and *Clock
presence*). The flag falls about 16 housekeeping cycles after the clock's
counter last changed its top bit. A clock that pauses for about that long
and restarts just before the flag falls is running again when the clear
reaches its gate, and the clear can then meet the gate's latch at a rising
edge. This is row U3 of the design review. The RTL has no setup window at a
latch, so we ran the case on the routed netlists of both levels with the
timer's SDF and the timing checks reported.

The run
-------

The bench ``tests/clock_pause/clock_pause_tb.sv`` drives ``cresco_dtc`` at
its ports only, with the testbench's host and lane models and the lane-clock
monitor of the rate-change run bound in (switch output and the four
``lane_clk`` pins). Its clock generators place a restart's first rising
edge to the picosecond. ``tools/clock_pause.sh`` finds the gate latches,
the enable flops that drive them, the presence flags and the presence
counters' top bits in the top netlist, and the bench reads their pins.

Every event pauses the clock just after its counter's top bit changed,
6 to 14 ns after a housekeeping edge, so that the flag falls at the same
housekeeping edge in every event. The first event of a run restarts only
after the enable at the latch has fallen, and gives the clear's time (or
the flag's, where the enable stays on). The other events restart at a
swept time, then wait for ``STATUS`` to settle and for the lane data to
match again.

* ``pause_a``, ``pause_b``: the selected clock pauses and restarts, no
  change is asked. A fine sweep puts the first rising edge from 400 ps
  before to 400 ps after the clear, in 10-ps steps, a second one does the
  same four periods earlier, and a coarse sweep steps the pause from 200 to
  400 ns in 1.25-ns steps.
* ``leave_a``, ``leave_b``: the host selects the other clock 24
  housekeeping cycles after the reference edge, while the clock is paused.
  ``leave_b_reset``: ``rst_hk_n`` pulses there instead, with B selected.
  Fine sweeps as above, and a coarse one from 120 ns before the clear to
  10 ns after it.

The verdict takes the SDF annotation, the bench's checks, the monitor's
phases at all five points, and the timing-check rows at the gate latches
and at the enable flops, which are reported apart. At the enable flop a
data check while its clear is asserted, or a release of the clear while
its data input is low, cannot change the flop and is listed but not
judged. A fine sweep must cover offsets from -300 to +100 ps at the latch
without a gap over two steps, or the run fails.

Release 1.0
-----------

Inputs were the released ``final_timing.v`` of both levels and the
rate-change SDF files of the release build of commit ``cbad00f`` (slow with
max delays, fast with min), by ``make clock-pause`` with
``CLOCK_PAUSE_BUILD`` set to that build. Every run fails on the gate's
latch, and none has a lane-clock phase under 3.5 ns. The kit's latch model takes either the old
or the new enable inside its window, so the simulation shows a full pulse
or none. The failure is the setup violation at the latch, where the real
latch can pass a runt or go metastable.

.. code-block:: text

   clock_pause: fine, latch window 30 to 80 ps of the sweep (6 events, 60 ps wide), clear_offset_ps -166 to -116 ps, pause 349.357 to 349.357 ns
   clock_pause: event 44 fine 30.000, pause 349.357 ns, clear offset -116.0, flag offset -956.0: $setup at u_clock_switch.u_gate_a, limit 174 ps, short by 58 ps, at 41313700 ps
   clock_pause: shortest phases at switch_output, high 3.549 ns, low 3.593 ns
   clock_pause: FAIL, timing checks at the gate's latch in 12 events

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - events
     - latch violations (fine, four periods earlier, coarse)
     - clear offsets that violate (ps)
     - shortest high / low phase at the switch (ns)
     - time (s)
   * - ``pause_a``
     - slow
     - 324
     - 6, 6, 0
     - -166 to -116
     - 3.549 / 3.593
     - 375
   * - ``pause_b``
     - slow
     - 324
     - 6, 6, 2
     - -153 to -93
     - 3.549 / 3.593
     - 319
   * - ``pause_a``
     - fast
     - 324
     - 2, 2, 1
     - -40 to -26
     - 3.562 / 3.580
     - 340
   * - ``pause_b``
     - fast
     - 324
     - 2, 2, 0
     - -36 to -26
     - 3.562 / 3.580
     - 272
   * - ``leave_a``
     - slow
     - 268
     - 6, 6, 0
     - -166 to -116
     - 3.549 / 3.593
     - 585
   * - ``leave_b``
     - slow
     - 268
     - 6, 6, 0
     - -145 to -95
     - 3.549 / 3.593
     - 599
   * - ``leave_b_reset``
     - slow
     - 268
     - 6, 6, 0
     - -145 to -95
     - 3.549 / 3.593
     - 534
   * - ``leave_a``
     - fast
     - 268
     - 2, 2, 2
     - -40 to -24
     - 3.562 / 3.580
     - 533
   * - ``leave_b``
     - fast
     - 268
     - 2, 2, 2
     - -36 to -22
     - 3.562 / 3.580
     - 543
   * - ``leave_b_reset``
     - fast
     - 268
     - 2, 2, 2
     - -36 to -22
     - 3.562 / 3.580
     - 491

The clear offset is the enable's fall at the latch's GATE pin minus the
nearest rising edge at its CLK pin. Each run takes about one core. The
times are those of fifteen simulations side by side with other work on the
15 cores; ten side by side, with less other work, took 146 to 175 s (pause)
and 317 to 415 s (leave). In release 1.0 the clear of a leave run also comes from the
flag, before the host's write or the reset, so the leave runs show the same
window as the pause runs.

The window
----------

To measure the width we ran the pause runs again with 2-ps steps from
-40 to +120 ps (``tools/clock_pause.sh WORK pause_a max:SDF TOP PARTITION
+fine_from_ps=-40 +fine_to_ps=120 +fine_step_ps=2 +later_edge=-1
+coarse_from_ns=300 +coarse_to_ns=300``, 27 to 39 s each). These runs fail
their own coverage rule by design. The width is the latch's setup and hold
window of the SDF file, to the 2-ps step.

.. list-table::
   :header-rows: 1

   * - side
     - corner
     - latch setup / hold of the falling enable (ps)
     - clear offsets that violate, 2-ps steps (ps)
     - width (ps)
   * - A
     - slow
     - 174 / -108
     - -172 to -110
     - 64
   * - B
     - slow
     - 154 / -90
     - -153 to -91
     - 64
   * - A
     - fast
     - 48 / -21
     - -46 to -22
     - 26
   * - B
     - fast
     - 44 / -19
     - -42 to -20
     - 24

The coarse sweeps show which pauses bring the clear onto a running clock.
With the pause starting just after the top bit changed, the flag falls for
pauses from 255.0 ns (A) and 242.5 ns (B) at the slow corner, and the
clock is running when the enable clears for pauses up to 351.3 ns (A) and
356.3 ns (B). Inside that span the window opens once each clock period, for
64 ps of every 7,142 ps on A at the slow corner (0.9%). By reasoning, not
run: a pause that starts later after the top bit's change ends the span
earlier, by up to seven periods (301 ns on A), while its start stays where
it is, because the edges before the pause and after the restart add up to
the same count.

Cause and fix
-------------

The flag clears the enable of the selected side as well, although nothing
asks to leave it. In the next release the flag clears only the enable of
the side being left (a change away from an absent clock, or a housekeeping
reset that leaves B for A). The selected side keeps its enable through a
pause, so ``pause_a`` and ``pause_b`` must pass there. A leave can still
meet a clock that restarts just as its enable is cleared. These are two
asynchronous events, so the leave runs are expected to keep a window of
the same width, and they will be listed as a miss with their figures.

Release 1.1
-----------

The same runs on release 1.1's routed netlists (commit ``462041f``, the
ECO layout, whose SDF the rate-change targets wrote), by ``make
clock-pause-selected clock-pause-leave``. The selected clock's pauses pass
at both corners: the flag falls in 81 of 81 fine events and 114 of 161
coarse ones, the enable is never cleared, and no timing check fires at the
latch or the enable flop.

.. code-block:: text

   clock_pause: fine          81 events, flag fell in 81, enable cleared in 0 (0 with the clock running), latch checks in 0, enable-flop checks in 0, short lane-clock phases 0
   clock_pause: coarse, the flag fell for pauses of 257.500 to 400.000 ns (swept 200.000 to 400.000 ns)
   clock_pause: PASS

The leave runs keep the window that the plan calls residual, now at one
point of each leave instead of once a clock period: the enable is cleared
one ``clk_hk`` cycle after the switch starts leaving, and a restart's first
rising edge 104 to 197 ps after that clear (slow) meets the latch's setup
window.

.. code-block:: text

   clock_pause: fine, latch window 50 to 110 ps of the sweep (7 events, 70 ps wide), clear_offset_ps -197 to -137 ps, pause 629.453 to 629.453 ns
   clock_pause: event 46 fine 50.000, pause 629.453 ns, clear offset -137.0, flag offset None: $setup at u_clock_switch.u_gate_a, limit 202 ps, short by 65 ps, at 92653896 ps

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - release 1.0 latch violations
     - release 1.1 latch violations (fine, four periods earlier, coarse)
     - release 1.1 clear offsets that violate (ps)
     - verdict
   * - ``pause_a``, ``pause_b``
     - slow
     - 12, 14
     - 0, 0, 0
     - none
     - pass
   * - ``pause_a``, ``pause_b``
     - fast
     - 5, 4
     - 0, 0, 0
     - none
     - pass
   * - ``leave_a``
     - slow
     - 12
     - 7, 0, 0
     - -197 to -137
     - fail
   * - ``leave_b``, ``leave_b_reset``
     - slow
     - 12, 12
     - 7, 0, 0
     - -164 to -104
     - fail
   * - ``leave_a``
     - fast
     - 6
     - 3, 0, 1
     - -50 to -30
     - fail
   * - ``leave_b``, ``leave_b_reset``
     - fast
     - 6, 6
     - 2, 0, 1
     - -39 to -29
     - fail

The sweep four periods earlier has no violation at all on release 1.1,
since a clock that restarted that early has lowered its enable at its own
edge before the clear. Its coverage rule, made for release 1.0's clear,
therefore finds no clear near an edge and fails the leave runs too.
``leave_a`` has two further setup violations at the enable flop (slow,
coarse; fast, four periods earlier), where the clear of the want
synchronizer of a clock that has already restarted reaches the flop's data
input near an edge. No lane-clock phase is under 3.5 ns in any run (3.549
ns high at the slow corner, as in release 1.0). The leave runs stand as a
listed miss in ``signoff/pending``, and the integration notes bound the window.

Bad input
---------

``make clock-pause-faults`` ANDs the gate's output of side A once more with
its enable behind the latch, in a copy of the top netlist, and runs
``leave_a`` at the fast corner with a sparser sweep. Every change away from
A then clears the enable while ``clk_a`` is high. On release 1.0 it fails
as required, in 131 s:

.. code-block:: text

   PULSE short high phase of 0.216 ns at switch_output, 3412.459 ns
   PULSE FAIL: 210 phases under 3.5 ns, 0 points unknown, 0 points without phases
   clock-pause-faults: the enable behind the latch fails the check on a short high phase at the switch output

Failed or unchecked
-------------------

* The latch model cannot show the runt itself. The judgement is the timing
  check, and whether a violation gives a runt, a late edge or a metastable
  latch is not simulated.
* The SDF files carry no OCV and no typical corner was run. They are the
  rate-change files, written in func_a with the case analysis taken off.
* Every pause starts just after a top-bit change, at one housekeeping
  phase. Other counter values and phases were not swept.
* ``leave_b_reset`` at the slow corner has two further setup violations at
  the enable flop of B, where the reset's assertion clears the want
  synchronizer that feeds the flop's data input near a ``clk_b`` edge. That
  is the reset at a random phase that the rate-change run also meets, not
  the pause, and it is judged.
* The slow runs carry the bench's two zero-delay failures of ``chan_valid``
  at the first lane reset, which the runner allows, as the rate-change run
  does.
* A restart whose first pulse is short, or a clock that stops high, was not
  run. The plan requires a stopped clock to rest low.
