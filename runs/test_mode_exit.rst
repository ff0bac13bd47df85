Test-mode exit with clocks running
==================================

Release 1.0 leaves test mode safely only under the integration rule, with
``clk_hk`` stopped and both resets held low across the fall of
``test_mode`` (design review, row U2). The next release must also leave it
with ``clk_hk``, ``clk_a`` and ``clk_b`` running, both resets released and
``scan_clk`` resting low, at any phase and whatever scan left in the rate
select and the pending rate. The switch's two clock gates must then never
pass pulses at once, no lane-clock phase at the switch output or at a
partition's ``lane_clk`` pin may be under 3.5 ns, and within 32 ``clk_hk``
cycles ``STATUS`` must show the switch settled (``switch_busy`` and
``rate_pending`` low) with ``active`` equal to the rate that ``RATE``
reads, the lane clock running from that side. We wrote two tests of this
and ran both on release 1.0 (commit ``cbad00f``) and the RTL test on the
working tree's switch.

Tests
-----

``make test-exit-sdf-slow`` and ``test-exit-sdf-fast`` (``tools/test_exit.sh``
with ``tests/test_exit/test_exit_tb.sv``) run the routed netlists that the
timer links, annotated with the timer's SDF of the rate-change run. Each
point enters test mode as the integration notes ask, with every clock
stopped and both resets low, then starts ``clk_a`` and ``clk_b``, gives two
capture pulses and shifts the housekeeping chain (chain 24, 135 flops) once
round with ``scan_en`` high, fed back from its own output. Only
``u_reg_port.rate_select`` and ``u_reg_port.rate_value`` get new bits, at
the positions that the netlist's scan data connections give (2 and 17 from
the scan input). ``scan_clk`` then stops low, ``scan_en`` falls, ``clk_hk``
starts ten cycles ahead, and ``test_mode`` falls at the point's offset from
a ``clk_hk`` rising edge at the port, with ``clk_a`` and ``clk_b`` at the
point's phases. The project's lane-clock monitor watches the switch output
and the four ``lane_clk`` pins. The bench watches both gates' ``GCLK`` (a
pulse of one gate that starts while the other is high, or within 10 ns of
its last pulse, counts as both on, since a change leaves at least two
periods between them), reads ``STATUS`` through the register port until
64 cycles after the exit and ``RATE`` after that, and times 24 lane-clock
periods at the switch output.

A sweep holds 1,564 points of about 3.3 s each, in simulations of 50 points
(at most 205 s each) that run four at a time, about 20 minutes a corner: the whole ``clk_hk`` period in 250-ps steps for the four
scanned states, 10-ps steps over 600 ps around offsets -2,400 ps and 0 for
the two states with a pending change at three phase pairs, and 16 x 16
phases of ``clk_a`` and ``clk_b`` at -1,200 ps for the same two states.

The RTL test is the top bench's ``+test=test_exit`` (``make
test-exit-rtl``), which drives ports only. RTL has no scan chains, so it
writes ``RATE`` in test mode, where the register port runs on ``scan_clk``,
and stops ``scan_clk`` right after the last acknowledge, so that a change
can be left pending. It makes 48 exits at random phases of all three clocks,
one in eight in the time step of a ``clk_hk`` edge, and a third of them with
two ``RATE`` writes right after the exit. Two output words closer than
7.0 ns mark a cut pulse or both sides on the lane.

Release 1.0
-----------

The netlist runs took release 1.0's timing netlists and the SDF files of
its rate-change run through ``TEST_EXIT_NETLISTS``, ``TEST_EXIT_SDF_slow``
and ``TEST_EXIT_SDF_fast``, and the RTL run took a work tree of commit
``cbad00f`` through ``TEST_EXIT_RTL_ROOT``. The zero-delay row below is
``tools/test_exit.sh`` without ``--sdf`` on the 24 random points of the
fault target. Both tests fail. The netlist runs show two causes.

* The switch keeps side A running through test mode, and the lane tree's
  test mux hands the partitions that running clock the moment
  ``test_mode`` falls. An exit inside a high phase of the switch output, as
  the mux sees it, gives every ``lane_clk`` pin a cut high phase. This
  happens in every scanned state and in about half of all phases, and the
  switch output itself stays clean.
* With select B scanned and A pending, an exit in a window before the
  ``clk_hk`` edge (at the slow corner from 2.40 ns before the edge to the
  edge itself, found in 10-ps steps between -2,410 and -2,400 ps) makes the
  switch take B while the register port passes the pending A on at the same
  edge. The switch then settles after 4 or 7 cycles instead of the 13 of a
  change to B and back. We read this from the settling times and did not
  trace the flops. The second change one cycle later lies inside the
  handshake, and for some phases of ``clk_a`` and ``clk_b`` both gates run
  and the switch output carries short phases, as row R4 of the design review
  found for a second write.

::

  EXIT point 6 select 1 value 0 offset_ps -1200 phase_a_ps 0 phase_b_ps 3348 exit_ns 55579.500
    settled_cycles 7 active 0 switch_ns 2.479 lane_ns 1.518 hk_ns 9.318
    FAIL both_gates(2: gate b rose at 55629.975 ns, 0.210 ns after gate a rose)
    short_phase(1.518 ns at u_ant0_lane_clk)
  EXIT point 46 select 1 value 0 offset_ps 1500 phase_a_ps 4658 phase_b_ps 7400 exit_ns 375922.200
    settled_cycles 6 active 0 switch_ns 1.856 lane_ns 1.835 hk_ns 7.779
    FAIL both_gates(2: gate b rose at 375968.465 ns, 0.826 ns after gate a rose)
    short_phase(1.835 ns at u_ant0_lane_clk)

.. list-table::
   :header-rows: 1

   * - run
     - points
     - failed
     - both gates on
     - shortest phase, switch / ``lane_clk`` (ns)
     - not settled in 32 cycles
   * - netlists, slow SDF (max)
     - 1,564
     - 874
     - 41
     - 0.248 / 0.179
     - 0
   * - netlists, fast SDF (min)
     - 1,564
     - 714
     - 62
     - 0.414 / 0.083
     - 0
   * - netlists, no delays, 24 random points
     - 24
     - 13
     - 0
     - 3.571 / 0.114
     - 0
   * - RTL, the simulator
     - 48 exits
     - 20
     - not seen
     - 3.579 between output changes
     - 0
   * - RTL, Verilator
     - 48 exits
     - 24
     - not seen
     - 3.596 between output changes
     - 0

At the slow corner both gates ran in 40 of the 256 phase pairs at
-1,200 ps, and in none of the three phase pairs of the fine windows. At the
fast corner the window lies around the edge instead: both gates ran at all
61 offsets from -300 to +300 ps at phases 5,400 and 6,700 ps, never at the
other two pairs, and at one coarse point (+1,500 ps). The states without a
pending change fail only on the cut ``lane_clk`` phases. Every point
settled within 13 cycles on the rate that ``RATE`` reads.

The zero-delay RTL cannot show the second cause. Without path delays
``test_mode`` reaches the switch and the register port before the same
edge, so both see the same select, and no exit made a double change. The
RTL run fails on the first cause alone, where the partitions' own
``lane_clk`` assertion also fires.

Exits late in the high phase of ``clk_hk`` also cut the housekeeping tree's
pulse at its test mux, down to 0.37 ns at the slow corner and 0.28 ns at the
fast one. The requirements above do not judge it, and the bench only prints
it (``hk_ns``).

The fix
-------

The working tree's switch holds its sequence in reset while ``test_mode``
is high, with both sides off, and starts it two ``clk_hk`` edges after the
exit through a synchronized select.

.. list-table::
   :header-rows: 1

   * - RTL run
     - exits
     - failed
     - longest settling (cycles)
     - shortest time between output changes (ns)
   * - release 1.0, the simulator
     - 48
     - 20
     - 12
     - 3.579
   * - working tree, the simulator
     - 48
     - 0
     - 21
     - 7.142
   * - working tree, Verilator
     - 48
     - 0
     - 21
     - 7.142

The other eight bench runs still pass in Verilator on the working tree with
the changed clock generators.

Release 1.1's routed netlists (the ECO layout of commit ``462041f``, with
the SDF files of its rate-change targets) pass the netlist test at both
corners, by ``make test-exit-sdf``, in 28 minutes for both corners side by
side:

.. code-block:: text

   test_exit: 1564 of 1564 points reported, 0 failed
   test_exit: select 1 value 0: 702 points, 0 failed, 0 with both gates on, shortest phase 3.549 ns at the switch, 3.549 ns at lane_clk
   test_exit: PASS

.. list-table::
   :header-rows: 1

   * - netlist run
     - points
     - failed
     - both gates on
     - shortest phase, switch / ``lane_clk`` (ns)
     - longest settling (cycles)
   * - release 1.0, slow
     - 1,564
     - 874
     - 41
     - 0.248 / 0.179
     - 13
   * - release 1.1, slow
     - 1,564
     - 0
     - 0
     - 3.549 / 3.549
     - 31
   * - release 1.0, fast
     - 1,564
     - 714
     - 62
     - 0.414 / 0.083
     - 13
   * - release 1.1, fast
     - 1,564
     - 0
     - 0
     - 3.562 / 3.559
     - 31

The longest settling, 31 of the 32 cycles allowed, is a select of B with A
pending: the switch starts on A, goes to B, and the register port then
passes the pending A on, three changes in all.

Bad inputs
----------

``make test-exit-faults`` plants two faults. The RTL copy with
``tests/faults/test_exit_no_hold.patch``, whose switch sequence is not held
in test mode, fails 16 of 48 exits (output changes 3.574 ns apart). The
netlist fault is the same one after synthesis, the sequence flops'
reset tied inactive, but it names flops that only the fixed netlist has,
so it has not run. On release 1.0 we ran the target's netlist step with
the other side's enable synchronizers tied low
(``TEST_EXIT_NETLIST_FAULT="tie-low --instances
'u_clock_switch.u_[ab]_enabled_sync.stage1_q*' --pin D"``), at zero delay:
21 of 24 points failed and 13 had both gates on, against 13 failed and none
with both gates on for the unchanged netlist at the same points.

Not checked
-----------

* The register port's registers under the cut housekeeping pulse: they
  see it in the fixed design too, and only the settling through ``STATUS``
  covers them.
* Exits with a scanned ``rst_hk_n`` synchronizer still low, or other
  scanned contents of the housekeeping chain: the shift keeps what the
  capture pulses left in every other flop.
* The timed runs carry no OCV, and the timing checks are reported to each
  simulation's ``timing_checks.txt`` but not judged.
