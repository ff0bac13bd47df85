CRESCO-DTC design review
========================

The plan was reviewed before design work, and every finding is a concrete
case worked through it step by step. The first review covered the
architecture (R1 to R10), a second one the plan's clocking and reset rules
(S1 to S4), a third one the floorplan change that deepened the band and
moved the partition's bus pins to its north edge (T1 to T6), and a fourth
one the lane clock's edge-matched switch, test muxes and trees (U1 to U3).
A fifth review, for release 1.1, read the requirements and the whole
changed clock switch and hunted faults at mode changes, resets and clock
stops (U4 to U8, and the new fixes of U2 and U3). A sixth review, for
release 1.2, read the requirements and the changed clock gating and hunted
faults at rate changes, resets, test mode, scan and the frame boundary
(V1 to V7). A seventh review, for release 1.2's second layout, read the
requirements, the plan and the changed clock-tree and constraint scripts
(RAM clocks taken earlier in the partition, the top's gated leaves and
duty-cycle swaps, the scan enable's flow constraint, the shared ties of the
memories, the input port buffers) and timed the routed layouts (W1 to W5).
An eighth review, for release 1.3, read the requirements and the clock ECO
of the top with its timed layout, and hunted faults at rate changes, the
pulse width, the mode matching and hold (X1 to X7). A ninth review, for
the twelve-lag derivative of release 1.4, read the requirements and the
plan with its derivative section, and hunted what breaks when ``LAGS``
goes from 10 to 12 with a larger dump store (D1 to D5). A tenth review,
for release 1.5, read the requirements, the changed plan, RTL and clock
scripts with the run record, and hunted faults in the ``ACTIVE``
registers, the moved lane-clock check, the inverter trunk and gate pairs
and the skew over every sink (F1 to F4).
The plan carries every
fix below, and says where a finding stays open. Bench runs are named by
their plusargs. The first review's rows marked planned name scripts that
were planned then and have since been written (the scan flush, the
floorplan check and the clock measures).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At delay 0 one lane of each pair had to read the RAM word being
       written or wait a cycle, and the FIR centre (two samples) had not
       been counted. The path took 12 to 13 cycles against 11.
     - high
     - A sliding word is written every cycle, delays 0 to 3 come from a
       register line, and the centre is counted: nine cycles for every
       delay.
     - ``+test=latency`` (impulse in both lanes at delays 0, 1, 2, 3, 4 and
       255, fractions 0 and 63/64), and an RTL assertion that port B never
       reads the address that port A writes in the same cycle
   * - R2
     - Only the three central lags reached the estimator. A residual of +3
       samples at eight lags left it with noise and a random step.
     - high
     - Every lag goes to the estimator. It steps to the largest lag, and
       takes the vertex of the three central lags once centred, which
       gives a capture range of ``LAGS``/2 samples each way.
     - model (``python3 model/check_loop.py``), ``+test=loop_a`` and
       ``+test=loop_b``
   * - R3
     - Above the first Nyquist zone the plain correlation follows the
       carrier. At +0.1 sample its vertex read +0.06, -0.19 and +0.40 in
       zones 1, 2 and 3, so the error changed sign between the modes, and a
       lowpass fractional-delay FIR cannot delay the analog signal there.
     - high
     - Quadrature reference from a Hilbert FIR, in-phase and quadrature
       sums for every lag, and envelope power in the estimator. The host
       loads a coefficient table for each mode's zone and reloads it after
       a change of rate.
     - model: convergence in both modes with their own tables, and the
       mode A table failing in mode B, then ``+test=loop_a`` and
       ``+test=loop_b``
   * - R4
     - Select B, then A 29 ns later (a housekeeping reset did the same):
       both gates ran and the OR gave a 2.42-ns pulse, in 23% of random
       phase pairs.
     - high
     - The select reaching the switch changes only while no change is in
       progress and the target clock is present. A later write replaces
       the pending one. A housekeeping reset clears the enables as in S1.
     - ``+test=rate_change`` (200 changes at random phases, with
       back-to-back requests and housekeeping resets in every phase of a
       change), on RTL and netlist, with RTL assertions that no pulse under
       3.5 ns leaves the switch or reaches a partition's ``lane_clk`` pin
   * - R5
     - A stopped sample clock stopped the lane clock and, through a lane
       access that was never acknowledged, the whole register port.
     - medium
     - Clock-presence flags counted in ``clk_hk``. A change waits for its
       target clock, and a lane access times out with
       ``STATUS.timeout``.
     - ``+test=clock_stop``
   * - R6
     - In scan the lane tree could be handed from the switch to
       ``scan_clk`` in mid-pulse, and scanned reset synchronizers cleared
       chains during shift.
     - medium
     - ``test_mode`` alone selects ``scan_clk`` and holds the switch on A.
       The reset synchronizers are bypassed in ``test_mode``.
     - scan flush script (planned) and the shift-mode constraints
   * - R7
     - A top band of 280 um left 15 to 42 um in front of SRAM pin edges
       that carry about 340 Metal2 pins each.
     - high
     - A band of 340 um, rows back to back and a 45-um strip at every pin
       edge.
     - floorplan check script (planned): strips, macro orientation,
       channels, and global routing without overflow
   * - R8
     - The 3.5-ns pulse had no physical budget. A ``clk_a`` phase is
       3.571 ns, and the slow-corner tree was estimated to lose about
       74 ps to rise and fall asymmetry.
     - medium
     - Duty-cycle distortion of the routed tree held under 60 ps and
       reported.
     - clock-tree measures script (planned): rising and falling insertion
       at every lane-clock leaf, slow corner, both modes
   * - R9
     - At twelve lags the dump ring has ten slots and one is always being
       rewritten, so only nine integrations are complete.
     - low
     - A readable index of the slot being written, and ``LAGS`` at most 10.
     - ``+test=dump`` (ten complete integrations read back against the
       model)
   * - R10
     - The TopMetal2 straps ran through the keep-out.
     - low
     - The straps stop short of the keep-out.
     - floorplan check script (planned): no shape on any layer inside the
       keep-out
   * - S1
     - ``rst_hk_n`` falls while a sample clock is low, just before its
       rising edge. The asynchronous clear of the gate enable reaches the
       open latch near its closing edge and cuts the next lane-clock pulse.
     - high
     - The reset request is synchronized into each sample clock and clears
       that side's enable at a clock edge. The asynchronous clear is used
       only when the presence flag shows that the clock has stopped.
     - assertions in ``dtc_clock_switch`` that each gate enable changes
       only while its clock is high or stopped (seen to fail on a switch
       whose enables the reset clears asynchronously, see
       run record *Clock-gate enable timing in the
       switch (S1)*), the timing analysis' clock-gating
       check on the enable flop, ``+test=resets``, and ``+test=rate_change``
       with housekeeping resets in every phase of a change
   * - S2
     - The host reads a lane register and ``rst_hk_n`` comes in
       mid-transfer. The host's first lane access after the reset is
       answered by the old transfer, whose acknowledge is still held on the
       lane side or in the partition read chain.
     - medium
     - ``rst_hk_n`` also resets the lane side of the bridge. New lane
       requests wait until the restarted lane clock has flushed the read
       chain (64 lane cycles). With the four-phase handshake a lane reset
       in mid-transfer serves the held request again.
     - ``+test=resets`` (each reset alone and together, in mid-traffic,
       with an access in the first cycle after it) and ``+test=registers``
   * - S3
     - A lane read times out while ``clk_b`` is stopped. When the clock
       returns, the abandoned transfer completes, and its acknowledge
       answers the next lane access with the old data.
     - medium
     - After a time-out the bridge stays busy (``STATUS.lane_busy``) until
       the old transfer drains, and further lane accesses are answered at
       once as timed out. A timed-out write may still take effect.
     - ``+test=clock_stop``
   * - S4
     - ``clk_b`` stops in mode B. Side A waits for B's enable to clear,
       which needs a ``clk_b`` edge, so neither a write of A nor
       ``rst_hk_n`` restarts the lane clock.
     - high
     - A side whose clock is absent counts as off and has its enable
       cleared asynchronously, also after a reset. A stopped sample clock
       must rest low.
     - ``+test=clock_stop`` (stop ``clk_b`` in mode B, recover by selecting
       A and by ``rst_hk_n``)

   * - T1
     - The plan gave no route for the lower partitions' north-edge pins to
       the band. Counted as 2 x 94 wires, they exceed the central channel's
       155 tracks.
     - high
     - The plan counts what climbs: 76 wires from both lower partitions
       (dump streams, the shared load and register buses, one return-chain
       hop, resets). Scan runs east between the rows and the partition
       number is tied at its pins.
     - top global route (no gcell edge short of tracks) and detailed route
       (no violations), run record *Top floorplan with a deeper band*
   * - T2
     - A row's shared history write bus was read as a shared address, so
       that a host read of the other RAM in the row during an estimate
       write would return the wrong record.
     - none
     - No change. Only the write data is shared. Each RAM keeps its own
       address and enable, and the plan now says so.
     - ``+test=registers`` (host reads of the history while the estimator
       writes it), ``+test=loop_a``
   * - T3
     - Merging a row's two read words before a register cannot close: the
       256x64 reads in up to 5.46 ns and the 2P 256x32 in 5.57 ns at the
       slow corner, which leaves about 0.2 ns for 784 um of wire.
     - medium
     - Each RAM's word is registered beside its pins and the merge follows
       these registers. The budget row now uses the Liberty's 5.57 ns.
     - routed timing of both levels, sign-off run
   * - T4
     - The plan listed 59 test pins, but 35 chains need 2 x 35 + 3 = 73.
     - medium
     - Corrected to 73.
     - floorplan check (pin sides)
   * - T5
     - The plan called the band's 90-um south strip the channel north of the
       upper partitions, which would break the 30-um channel limit.
     - medium
     - The strip is band placement area lying directly on the upper
       partitions' north edges, and there is no channel above them.
     - floorplan check (channel widths)
   * - T6
     - The die does not follow 2W + 90 exactly (2,780.88 against
       2,780.16 um).
     - low
     - The plan states that the channels lie on the routing grid, 29.76 um
       between columns and 29.82 um between rows.
     - floorplan check (channel widths)
   * - U1
     - The clock gates in the trees (``sg13g2_slgcp_1``, the kit's only
       size) give the falling edge 30 ps less than the rising one at
       0.02 pF and 82 ps less at 0.1 pF, which the plan's stage budget left
       out. A gated leaf behind edge-neutral switch and mux stages came to
       -73 ps of distortion and a high phase of 3.498 ns.
     - high
     - The test mux's NAND stages are sized to leave the falling edge about
       40 ps late, which centres the gated and ungated leaves, and the
       trees take only strong buffers and inverters. The lane clock's
       shortest pulse is constrained in func_a and func_b at both levels.
     - ``make clock-measures`` (every leaf, every corner), the sign-off
       command's pulse-width slack, flat timing's pulse width, run record
       *Lane clock duty cycle*
   * - U2
     - Leaving ``test_mode`` with ``clk_hk`` running can cut a housekeeping
       clock pulse short at its test mux, and hands the switch a select,
       a pending change and a ``switch_busy`` loaded by scan. A scanned
       pending change one cycle after the switch sees a scanned select is a
       second change inside the handshake, which turns both sides on.
     - medium
     - Release 1.0 asked the chip to stop ``clk_hk`` and hold both resets
       across every change of ``test_mode``. Release 1.1 gives the switch a
       sequencer in ``clk_hk`` that takes a select only when settled and
       changes sides break before make, each step acknowledged through a
       synchronizer. Test mode holds it in reset until two ``clk_hk`` edges
       after ``test_mode`` falls. The rule is gone.
     - ``+test=test_exit`` (RTL), ``make test-exit-sdf-slow`` and
       ``test-exit-sdf-fast`` (timed netlists, 1,564 exits each), both
       failing on release 1.0, run record *Test-mode exit with clocks
       running*
   * - U3
     - A sample clock that pauses for about 300 ns can restart before its
       presence flag falls. The flag's asynchronous clear of that side's
       enable can then meet the gate's latch at a rising edge and pass a
       runt pulse.
     - low
     - Release 1.1 clears only the side that the switch leaves. The
       selected side keeps its enable through a pause, so its gate passes
       the restarted clock from its first edge.
     - ``make clock-pause-selected`` (``pause_a``, ``pause_b``, timed
       netlists at slow and fast), failing on release 1.0 with setup
       violations at the gate latch in a 64-ps window, run record
       *Sample-clock pauses on the timed netlists (U3)*; ``+test=switch_pause``
       (the restarted clock's first edge reaches the lane)
   * - U4
     - With the sequencer in ``clk_hk`` holding break before make by
       itself, the netlist fault of ``make rate-change-faults`` (both
       cross-side enable synchronizers cut) no longer gives a short phase,
       so the rate-change check is no longer seen to fail on a bad input.
     - medium
     - The fault also holds B's select synchronizer high, which defeats
       both interlocks and gives both sides on.
     - ``make rate-change-faults``
   * - U5
     - In the first version of the change, the switch leaves a paused A
       (host writes B) and A restarts 17 ns after the write. Its presence
       flag still reads absent 60 ns later, and the switch clears A's
       enable 28 ps before a rising edge of the running clock. Any restart
       up to the flag's detection time, 47 to 117 ns, was exposed.
     - medium
     - The want synchronizer of the side being left is cleared first, and
       its enable one ``clk_hk`` cycle later if the clock still reads
       absent. A clock that restarted meanwhile has lowered its enable at
       its own edge, so the clear finds it low. Left open: a first rising
       edge of the restart within the latch's setup time after the clear
       (plan, *Residual window*).
     - ``make clock-pause-leave`` (``leave_a``, ``leave_b``,
       ``leave_b_reset``), a listed miss in ``signoff/pending`` for the residual
       window, run record *Sample-clock pauses on the timed netlists (U3)*
   * - U6
     - ``clk_b`` stops within about 18 ns after B's want has reached its
       synchronizer's first stage. ``test_mode`` then comes and goes with
       ``scan_clk`` idle, the switch makes A, and ``clk_b`` restarts before
       its presence flag falls. Its stale want and its stale view of A set
       B's enable while A's is on, and the output gives a 2.865-ns phase.
     - low
     - Test mode also clears both want synchronizers with the sequencer.
     - ``+test=switch_pause`` (twelve changes to B with ``clk_b`` stopped
       inside the change, a 6-ns ``test_mode`` pulse and a restart before
       the flag falls), which fails on a switch whose want synchronizers
       test mode does not clear
   * - U7
     - The housekeeping side's view of the enables now resets to "on", so
       the first ``STATUS`` read after ``rst_hk_n`` in mode B showed
       ``active`` = 1 while both enables were off.
     - low
     - ``active`` also needs the switch's target to be B.
     - ``+test=switch_pause`` (first ``STATUS`` read after ``rst_hk_n`` in
       mode B)
   * - U8
     - The switch's comment and the plan said that the sequencer restarts
       two clean ``clk_hk`` edges after ``test_mode`` falls, and the shift
       constraints that test mode holds the switch on A. A pulse cut at the
       exit can count as the first edge, and test mode now holds both gates
       closed.
     - low
     - Text corrected. Neither effect is harmful.
     - none needed
   * - V1
     - Both resets at their minimum length while lane 0 of partitions 2
       and 3 runs from the RAM (the first case of ``+test=resets``). The
       lane clock is stopped for the reset, so the partitions see three
       edges in reset. The coarse delay's ``hold0`` now loads only before an
       even index, and in reset the counter holds index 0 while its next
       index reads 1, so the gate stays closed. The first lane-0 word after
       the release takes a ``hold0`` from before the reset, and
       ``chan_data`` of lanes 4 and 6 differs from release 1.1 in three or
       four words with ``chan_valid`` high.
     - none
     - None needed. The interface leaves the first 263 words after a lane
       reset unspecified, and from the release on the gate follows the
       index, the frame tick's reload included.
     - ``+test=resets``, which does not check these words. Releases 1.1
       and 1.2 run side by side on the same stimulus (all ten bench runs,
       and seeds 2 to 5 of the reset, register, rate-change, clock-stop,
       switch-pause, test-exit and ``loop_b`` runs, in a one-off simulation
       that is not kept) differ only here and in words with ``chan_valid``
       low during a long lane reset.
   * - V2
     - A reset asserted within the gate latch's setup time before a rising
       lane-clock edge changes an enable that holds the reset or a register
       that the reset clears (``request``, ``state_q``, ``store_issued``,
       ``dump_valid``, ``load_strobe``, ``active_q``), and the gated clock
       can pass a runt. Every bank behind such a gate is cleared by the same
       reset or loaded again before it is read, except ``CORR_SHIFT``,
       which ``rst_lane_n`` must keep. Its enable falls when ``rst_lane_n``
       clears ``request`` in the cycle of a ``CORR_SHIFT`` write.
     - none
     - None needed. Release 1.1's load multiplexer had the same exposure,
       each of the six flops taking the old or the new bit. The lane reset
       also resets the bridge's lane side, so after it the bridge serves
       the held request again and rewrites the value. A reset asserted while
       the lane clock is stopped meets no edge at all.
     - ``make reset-timed`` (timed netlists at slow and fast:
       ``rst_lane_n`` swept in 10-ps steps across the gate latch's setup
       window in each of the write's 30 lane cycles, the bank read back and
       the next dump compared). On release 1.2 the latch's setup check
       fires in 8 points at the slow corner and 3 at the fast one, all
       inside its window, which is the case under test; the bank holds the
       old or the written value, the write is served again after the
       release and every readback and dump matches (run record *Lane reset
       in a CORR_SHIFT write on the timed netlists (V2)*). The kit's latch
       model cannot show a runt itself. ``+test=resets`` interrupts a
       ``CORR_SHIFT`` read at zero delay, not a write.
   * - V3
     - The multiplier's operand, product and tag registers (``second_q``,
       ``lag_q``) now run on a gated clock while ``valid_q`` runs on the
       free one, and the loop update's registers on a third. Worked through
       at ten lags: the last issue is at step 19, its product forms at the
       edge that ends step 22, and the gate closes after step 22. Ki e and
       kp e, issued at steps 38 and 39, are taken at steps 42 and 43 with
       the gate open over steps 38 to 42. The update gate (steps 38 to 45)
       loads X from step 38 on, the clamped integrator at 43, the sum at 44
       and ``delay_next`` at 45, before the write at step 46.
     - none
     - None needed. Every register loads in the step at which release 1.1
       loaded it, and a frozen stage is read only after the next window
       has filled it again.
     - ``+test=loop_a`` and ``+test=loop_b`` (delays and errors against
       the model), and the side-by-side runs of V1
   * - V4
     - The table's read register ``coef_q`` loads only in the estimator's
       busy window (steps 47 to 52) and in ``READ_WAIT`` and
       ``READ_SELECT``. A host read in the first cycle after the window
       (step 53) reads the RAM in ``ACCESS`` and changes ``coef_q`` at the
       edge that ends step 54, where the load sender takes c5. A host read
       started at step 46 is in ``READ_WAIT`` while the estimator reads at
       step 47, and takes its half in ``READ_SELECT`` from the host's word.
     - none
     - None needed. The RAM's output changes only after a read, so the
       register changes at the same edges as in release 1.1. The host half
       is loaded at the end of ``READ_SELECT`` and replied in
       ``READ_DONE``, and a load in the busy window changes it only after
       the reply has been registered.
     - ``+test=registers`` (every table entry read while the estimator
       reads the table), ``+test=loop_a`` and ``+test=loop_b``
   * - V5
     - The same reset as in V1 leaves three partition edges in reset. The
       dump sender's ``entry`` has no reset and drives its own gate enable
       (``entry`` not zero), so two of its five bytes and the gate's output
       can still be unknown after the release. The RTL's flops shift it
       clean on the unknown edges, but a netlist's flops may keep it
       unknown until the first dump loads it.
     - none
     - None needed. ``dump_data`` is read only with ``dump_valid``, which
       is reset, the first load opens the gate with a known enable, and the
       entry counters have their own gate (load, ``dump_valid`` or reset).
     - ``make xcheck`` (passed here on the RTL view, 494 accesses). Its
       netlist views were not run, since no release 1.2 netlist was built.
   * - V6
     - Scan and test mode. Each of the 18 new gate instances takes
       ``scan_en`` at its SCE pin, so shift clocks every flop behind it, and a test-mode
       capture follows the functional enables, whose reset terms then come
       straight from the pins.
     - none
     - None needed.
     - ``make scan-flush-dtc_antenna`` and ``make scan-flush-cresco_dtc``
       (not run here, no netlist), ``+test=test_exit``
   * - V7
     - A rate change or a sample-clock stop pauses the lane clock with every
       gated bank in the middle of its work (dump, load of all eight lanes,
       estimator run, host read).
     - none
     - None needed. Every enable is a register of the lane clock or a
       reset, so it changes only after a lane edge or while the clock rests
       low with the latch open. The first edge after the pause finds it
       settled and the bank resumes where it stopped.
     - ``+test=rate_change``, ``+test=clock_stop``, ``+test=switch_pause``,
       ``make rate-change-sdf`` (not run here, no netlist)
   * - W1
     - The duty-cycle swaps count a partition's ``lane_clk`` pin with 30 ps
       added in the sign of the top's own figure there, but the partition
       narrows the high phase by 8 to 31 ps (its timing view: -20 ps). At
       +30 to +32 ps the pins counted 60 and 62 ps, two leaves took
       ``sg13g2_buf_4``, and the partitions' registers ended at -38 to
       -13 ps where they would have stood at +2 to +27 ps. A pin at +25 ps
       would take the same swap, and routing has moved the low side by
       20 ps more than the estimate, which comes to -61 ps against 60.
     - low
     - Release 1.3's clock ECO (``eco/lane_clock.tcl``) counts every
       partition pin with the signed difference of the partition's own
       slow timing view (falling less rising clock-tree delay behind the
       pin, at the pin's slew, with the constraints' 5% late derate), and
       no change may take a sink beyond 30 ps or further beyond it than it
       started. The flow's swap step (``flow/cresco_dtc/duty_chains.tcl``)
       keeps the error, since release 1.2 is rebuilt byte for byte. The
       derivative's own swap step (``flow/cresco_dtc_lags12/``) counts the
       view's signed offset.
     - ``make clock-measures`` on release 1.3 (``make eco-checks``):
       39 and 40 ps in release 1.2, 32 and 32 ps after the ECO
   * - W2
     - Mode matching at the ADC port registers went from 3 ps to 53 ps
       (slow). Every stage after the switch's output gate is the same in
       both modes; the ``clk_b`` pin net is 386 um and 0.071 pF against
       199 um and 0.047 pF on ``clk_a``, because the buffers of the
       switch's own ``clk_b`` registers were placed at their registers'
       centre, farther from the pin than on the ``a`` side.
     - low
     - Release 1.3's clock ECO moves the two ``clk_b`` register buffers to
       the mirror images of the ``clk_a`` buffers' places about the gates'
       common edge (3.78 and 0.48 um off, the nearest free sites), so both
       pin nets carry nearly the same load (0.042 and 0.047 pF). The
       ``clk_a`` side stays as it is: moving both sides beside the pins,
       with the output gate's inputs swapped, gave 0 ps but took the
       narrowest pulse from +0.026 to +0.022 ns. The ECO also times a swap of the
       output gate's inputs, whose B input is about 7 ps slower, and takes
       it only where it brings the sides closer (not taken here).
     - ``make clock-measures`` on release 1.3: 53, 30 and 16 ps in release
       1.2, 1, 0 and 1 ps after the ECO
   * - W3
     - The duty-cycle swaps have no check of skew: one swap taken for sinks
       1 ps over the bound added 0.142 ns at its stage and 71 ps of skew,
       and the skew rose from 0.370 to 0.542 ns (0.423 ns with every swap
       undone).
     - low
     - Release 1.3's clock ECO times every change of a tree cell for skew
       across both levels (the partitions' registers through their view),
       for distortion and for the narrowest pulse, and keeps one change a
       round: five resized stages took the skew to 0.349 ns. The flow's
       swap step stays as it is in release 1.2.
     - ``make clock-measures`` on release 1.3: 0.542, 0.311 and 0.180 ns in
       release 1.2, 0.349, 0.202 and 0.138 ns after the ECO
   * - W4
     - A RAM clock leaf moved up the tree onto a net with seven loads,
       which then stood at the kit's fanout limit of 8 exactly; a net with
       eight would have broken it.
     - low
     - A leaf moves only onto a net with fewer than eight loads (the
       layouts came out byte for byte the same).
     - sign-off ``electrical`` check
   * - W5
     - The routed ECO sources the global-route hook for its layer
       adjustments and so took the top's hold margin of just under zero for
       the global routes. A hold miss of under 1 ps would have stayed, and
       the ECO stage would have stopped on it.
     - low
     - The ECO keeps the level's own margin (the layouts came out byte for
       byte the same).
     - the ECO stage's own check of violations left
   * - X1
     - The ECO's sign-off configuration had no row in ``runs/signoff.csv``,
       so its first run failed ``record`` alone ("runs/signoff.csv has no row
       for cresco_dtc_eco") with the other 31 checks passing.
     - medium
     - ``make signoff SIGNOFF_FLAGS=--record`` writes the ECO's figures
       beside the two levels'.
     - sign-off ``record`` check of the release run
   * - X2
     - The balance did not look at hold, and routing lengthened the trunk
       net that feeds the upsized ``clkbuf_1_0_0__00476_`` from 1,216 to
       1,366 um, which made its sibling 15 ps later at the fast corner. The
       top's hold at sign-off fell from +0.0366 to +0.0247 ns
       (``g_dump[0].u_receiver.phase_q[2]`` to ``store_q[10]/SCD``), flat
       from +0.129 to +0.091 ns on that path; the coefficient RAM's data
       input fell to +0.001 ns with the flow's extra 0.1 ns at RAM clock
       pins, one step from stopping the ECO.
     - medium
     - The balance times hold at the fast corner with the sign-off's RAM
       uncertainty and takes no change below 0.045 ns or the start. After
       routing, every endpoint whose hold the changes took below its start
       or 0.12 ns gets a delay cell in front of it (12 cells here), since
       the flow's extraction reads the fast corner's clock branches lighter
       than sign-off's by up to 0.07 ns on such paths.
     - sign-off ``slack`` of ``signoff/cresco_dtc_eco.toml``, ``make
       flat-timing`` on release 1.3 (``make eco-checks``)
   * - X3
     - The slew bound looked only at the loads of the changed cell's output.
       Upsizing also loads its input net: ``clkbuf_8_2_0__00476_/A`` went
       from 0.294 to 0.311 ns (slow), over the ECO's own 0.25-ns bound.
     - low
     - Every load on both sides of a resized cell must stay under the bound,
       or under its own slew before the change. That change is no longer
       taken.
     - the ECO's log (its rounds), sign-off ``electrical``
   * - X4
     - After routing the ECO printed skew, distortion and pulse width but
       failed on none of them, and the output gate's swap was decided on
       estimated wires and not measured again.
     - low
     - The routed ECO fails over release 1.3's skew (0.40 ns) or mode
       matching (10 ps) limit, or with a narrower pulse than at its start;
       the mode matching is estimated again on the routed wires.
     - the ECO stage itself, ``make eco-checks`` with release 1.3's clock
       limits
   * - X5
     - A partition counts for distortion with one value, its pin's figure
       plus the view's signed offset (-7 ps at the pin's slew), while flat
       its registers spread from -18 to +6 ps, so the ECO's 30-ps bound can
       be off by about 12 ps for a partition's extreme register.
     - low
     - None in this release. The view gives one clock-tree path for each
       edge, and the flat clock measures judge every register against the
       45-ps target (32 ps here).
     - ``make clock-measures`` on release 1.3
   * - X6
     - The ECO moves the clock at the ports and at the switch: the ADC port
       registers' mean arrival is 45 ps earlier in mode A and 99 ps earlier
       in mode B (slow), ``u_gate_b/CLK`` 36 ps earlier, the ``clk_b``
       synchronizers about 60 ps earlier. The documents gave release 1.2's
       figures, and the residual window in ``signoff/pending`` was measured
       on release 1.2.
     - low
     - The integration notes give release 1.3's arrivals and what changed
       at the clock; ``make eco-checks`` runs ``clock-pause-selected`` and
       ``clock-pause-leave`` on release 1.3, and the pending row gives both
       releases' windows.
     - ``make eco-checks``
   * - X7
     - The ``[frozen]`` exceptions are written from the ECO's own cell list,
       so a run that picks other cells fails ``frozen``, and the reason said
       "within 8 um" where one cell had moved 8.5 um.
     - low
     - The list names the cells that the ECO moves in this run, as its
       ``lane_clock.cells.txt`` gives them; another pick must fail
       ``frozen`` until the list is read again, which is the check's purpose.
       The reason now gives each move.
     - sign-off ``frozen``
   * - D1
     - The kit's 1P 512x32 gives read data 6.27 to 6.69 ns after the clock
       at the slow corner (the 1P 256x32 5.02 to 5.44 ns). 7.142 - 6.69 x
       1.05 - 0.2 = -0.08 ns before setup, so a 512-word dump store on that
       macro fails setup at its read register in func_a.
     - high
     - The 512 x 32 store stands on the kit's 1P 256x64 (5.04 to 5.46 ns)
       behind ``dtc_sram_1p_512x32``. The bit mask selects the half that a
       write takes, and the registered low address bit selects the half
       that a read returns. No timing exception.
     - sign-off ``slack`` of ``dtc_antenna_lags12``: setup +0.250 ns at
       the slow corner in func_a; the derivative's bench (``+test=loop_a``,
       ``+test=loop_b``: every word of slots 1 to 13 at the 24-word stride
       against the model; ``+test=registers``: reads aimed between the two
       half-writes of a row, and the ring's 20 integrations past its wrap),
       which fails on a write that also takes the other half
       (``make bench-faults-lags12``)
   * - D2
     - Delaying the reference one sample more for twelve lags contradicts
       the built alignment, in which the partition's lane line already
       follows ``LAGS``/2. It puts lag *j* at *j* - 7, and the loop locks
       every lane one sample late: residual 0 settles at -1 sample.
     - medium
     - The reference at the partition port is unchanged. Only the
       partition's lane line and dump strobes follow ``LAGS``, so lag *j*
       sits at *j* - 6.
     - model (``make model``, run): residual 0 held at exactly 0 in every
       lane and +6 and -6 captured, in both modes, and a reference one
       sample late moving every lane by +62 to +65/64; the cases
       ``tests/cases/lags12`` (``zero_a``, ``zero_b``, ``loop_a``,
       ``loop_b``), held by ``make check-cases``; the derivative's bench,
       ``+test=loop_a`` and ``+test=loop_b`` (delay error 2.2/64 after
       capture, 0 in the residual-0 cases), which fails on a reference one
       sample late (``make bench-faults-lags12``)
   * - D3
     - About 6,100 top flops, less the switch and the housekeeping chain,
       leave about 589 a chain on ten lane chains, under 600 but past the
       plan's 560.
     - low
     - Eleven lane chains and one housekeeping chain (``SCAN_TOP`` = 12,
       ``S`` = 36), at most 560 flops a chain, fixed at the first
       synthesis.
     - floorplan and scan check in CI on the derivative's partition and
       in ``make signoff`` on both levels; ``make
       scan-flush-dtc_antenna_lags12`` and ``scan-flush-cresco_dtc_lags12``
       (6 chains of 526 or 527 flops, 36 at the top of at most 544)
   * - D4
     - A 1,420 x 725 um partition with the built channels and the
       417.88-um band gives a 2,929 x 1,928 um die, 1.520:1, which widening
       cannot bring to 1.5:1.
     - low
     - Partition width 1.5 H + 313.5 um, about 1,430 x 745 um, and a die
       of about 2,950 x 1,967 um at 1.5:1, derived again from the first
       synthesis.
     - ``make check-floorplan-final-cresco_dtc_lags12`` and
       ``-dtc_antenna_lags12``: 2,961.60 x 1,974.40 um (1.500:1),
       channels, keep-out; 52.5% utilization on the routed partition
       (sign-off ``placement``); the ``die_area_um2`` goals of both
       derivative configurations
   * - D5
     - ``ID`` stays the same while the slot layout changes (24 words a
       slot, 21 slots). A host that uses release 1.3's layout reads lane
       1's last lags of slot 0 as slot 1.
     - low
     - The derivative's ``ID`` reads ``0x44544302``, and ``CONFIG``
       (``0x0004``) gives ``LAGS``. Release 1.3 reads 0 there.
     - ``+test=registers`` on release 1.3 (``0x0004`` reads 0); the
       derivative's bench: ``ID`` checked after every reset and ``CONFIG``
       read back in ``+test=registers``, slots read at the 24-word stride
       against the model in the loop runs

   * - F1
     - The switch is on A and ``clk_a`` stops low before ``test_mode``
       rises. Test mode clears the want synchronizer, but ``enable_a``
       clears only at a ``clk_a`` edge, so it stays on. ``clk_a`` restarts
       at t during the test and the gate passes its first whole pulse;
       ``test_mode`` falls at t + 2.5 ns, and the lane tree gets a high
       phase of 1.071 ns. The check in the tops passes the phase that
       ``test_mode`` falls in, so no run reports it, and the plan said
       that the switch output is stopped on exit.
     - medium
     - None in release 1.5: the fix (``test_mode`` in the enables'
       asynchronous clear) changes the clock switch and every timed run of
       it, beyond this release. The plan's *Test clocks* now describes the
       case. The lane registers must be reset or rewritten after a test in
       any case (integration notes, *Scan*). Open.
     - no run yet; a ``test_exit`` entry with the selected clock stopped
       before entry and restarted just before exit would show it
   * - F2
     - Both resets low from power-up, with both gate enables at 1 in the
       random start state: the lane clock carries a 429-ps low phase
       before ``rst_hk_n`` has cleared the switch, and the check in the
       tops, armed at the lane reset, stops the run. Simulation only.
     - low
     - None in release 1.5; the check arms at the lane reset as the
       partition's did. Open, with the ``+power_up_ns=300`` case of the
       verification notes.
     - no run
   * - F3
     - The interface said only "the delay in force" for ``ACTIVE0`` and
       ``ACTIVE1``, and the ``registers`` sweep accepts any change from old
       to new between arrivals -30 and +10, so a register that took the
       new value ten edges after the coefficient swap would pass.
     - low
     - The interface row gives the edge: integer and fraction change
       together at the coefficient swap, seven lane edges after the delay
       line's. The sweep is not tightened in release 1.5; open.
     - ``registers`` (old or new whole value only)
   * - F4
     - The bench notes said that the fault ``phase_check_in_test_mode``
       fails in all four partitions; the check now stands once in each
       top.
     - low
     - The bench notes say so.
     - ``make bench-faults-active-clock``

The first review also recomputed the partition area at 53%, the fit of
both partition SRAMs, the SRAM read margin, the lag multiply-accumulate
against its cycle, the port budgets, mode matching, insertion, the 2.0% and
1.0% IR split, the scan chain counts, the cell total, the pin counts per
edge and the TopMetal1 crossings, and found them to hold. The third review
recomputed the band's height and rows (about 698,000 um2 beside the SRAMs
and the keep-out), the keep-out's clearance over the coefficient table, the
die, the partition's core and utilization, its pin window, the position of
the clock hub between the rows, the port budgets, scan chain lengths and the
IR split, and found them to hold. It could not check the static drop or the
band's clock insertion from the plan, which the sign-off run and the clock
tree measures give.

The fourth review recomputed the switch's and muxes' stages from the kit's
slow-corner Liberty and ran the pulse-width check on a small netlist. It
found the NAND-based OR, the NAND mux at a static select, the mode matching
(the output gate's inputs differ by 9 ps), clock sense through four
inversions and the timer's pulse-width credit under OCV to hold.

The sixth review found no fault in the change that needs a fix. It ran the
locked bench (every run passed), ``make xcheck`` on the RTL view and the
side-by-side simulation of V1. It did not run the netlist checks (scan
flush, the rate-change and test-exit runs on timed netlists, the four-state
check's netlist views) because no release 1.2 netlist was built, and it did
not time the new enables at the gate latches, which the sign-off run's
clock-gating checks cover.

The seventh review found no fault in the RAMs clocked earlier: write setup
+2.093 ns and read setup +0.611 ns (func_a, slow), hold into the RAMs
+0.063 ns at the fast corner and +0.204 ns at the slow one, hold out of them
+1.716 ns, the same holds in shift, and clean pulse-width checks at the RAM
clock pins; the RAM pins now stand level with the partition's earliest
registers, and no partition port reaches a RAM without a register between,
so the partition's timing view is unchanged in kind. Every pin that shares
a tie carries that same constant already (BIST inputs, ``B_WEN``, ``B_DIN``
and ``A_REN`` at 0, the delay and bit-mask pins at 1), so function and test
are unchanged. ``scan_en`` is held constant in every sign-off mode, and the
capture transition timed flat with the top's flow constraints has 6.67 ns
of slack. The input ports' ``sg13g2_buf_1`` leave the ADC hold at +0.75 ns
(fast, func_a) and +0.12 ns (shift) and the ADC setup at +2.39 ns. The
review did not run the sign-off command, the simulations, the equivalence
job, DRC, LVS, power or IR drop, and did not check the duty-cycle estimates
in mode B.

The ninth review recomputed and found to hold: the macros' sizes and pin
edges, 20 complete integrations in 512 words, the partition's cell trend
(17,699) and about 3,150 flops (six chains of about 525), the top's cell
trend (12,335, so 12,800 is conservative), the band's use (about 71.5%),
capture at +-6 samples (the last lag sees 0.84 of the peak in mode A and
0.76 in mode B), the estimator's schedule (its work ends near frame
position 745, before its window closes at 1,023), the error's 10-bit
range, the IR split and
the insertion with the larger die, and the names of the hand-off views.

The tenth review found to hold: ``ACTIVE`` reads the value in force after
a lane reset, across a lane reset between the two swaps, at the first swap
after reset and across a missed load, and never a mix; the moved check at
entries and exits with the clocks running and at a rate change near the
fall of ``test_mode``; the polarity of the even inverter trunk, the gate
pairs, the leaf swaps and the resizing, in shift too; the skew over every
register and RAM clock pin in all three modes (0.447 and 0.531 ns), the
insertion, the mode matching and the distortion against the README's
tables; and hold at the delayed top RAMs. It ran no tool and judged the
retired cell-area goals no further, since they are not the
specification's.
