Standalone constraints against sign-off
=======================================

``make handoff`` writes one SDC for each mode of the top. The mode's own
SDC is read with the routed top of commit ``858d01c`` (the layouts whose
``make signoff`` gave SIGNOFF PASS at both levels), its extracted wires at
slow, typical and fast and the built tree, and the timer writes it out
again. The written files hold no ``source`` line and no Tcl variable, and
the export fails on any line that is not a plain SDC command. The port
delays keep ``-reference_pin``, which is plain SDC. Every lane-clock budget
counts from ``u_lane_bus.coef_q[9]$_DFF_P_/CLK`` and every housekeeping
budget from ``u_reg_port.reg_rdata[18]$_DFF_PN0_/CLK``, which the
project's port-budget helper picks with the three corners loaded. The writer also names the
slow library on each ``set_driving_cell``, which a timer at another corner
has not read, so the export takes that name off.

We read each written SDC with the hand-off netlist of the top, the
partitions through their timing views and the hand-off SPEF, as the
sign-off command times the top, and set its worst setup and hold slack
beside the sign-off run's figures (``make handoff-timing``). The same
target with ``HANDOFF_TIMING_SPEF_DIR`` set to a folder of links to the
sign-off run's own extraction tells the constraints from the parasitics.
All figures are in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - sign-off setup
     - setup, hand-off SPEF
     - setup, sign-off's SPEF
     - sign-off hold
     - hold, hand-off SPEF
     - hold, sign-off's SPEF
   * - func_a
     - slow
     - 0.7300
     - 0.6028
     - 0.7292
     - 0.2656
     - 0.2178
     - 0.2663
   * - func_a
     - fast
     - 3.0313
     - 3.0510
     - 3.0158
     - 0.0922
     - 0.0623
     - 0.0920
   * - func_b
     - slow
     - 2.5160
     - 2.3888
     - 2.5152
     - 0.2656
     - 0.2178
     - 0.2663
   * - func_b
     - fast
     - 4.0173
     - 4.0372
     - 4.0019
     - 0.0922
     - 0.0623
     - 0.0920
   * - shift
     - slow
     - 5.8246
     - 5.8167
     - 5.8241
     - 0.2655
     - 0.2178
     - 0.2224
   * - shift
     - fast
     - 6.5271
     - 6.5238
     - 6.5270
     - 0.0900
     - 0.0623
     - 0.0616

With the sign-off run's extraction the written SDCs give its figures within
1 ps wherever the worst path runs between registers or into an SRAM. That
covers setup and hold of func_a and func_b at slow, hold of both at fast
and setup of shift.

With the hand-off SPEF, the flow's own extraction, setup of func_a and
func_b at slow reads 127 ps less, and hold 48 ps less at slow and 30 ps
less at fast. The gap is in the parasitics, since the project's SDCs read
in the same sessions give the same figures within 0.4 ps. On the worst
setup path the data arrives 93 ps later with the flow's wires and the
SRAM's clock 36 ps earlier::

  hand-off SPEF    worst max path to u_lane_bus.g_history[0].u_ram.u_macro/A_ADDR[1] from u_estimator.lane_q[1]$_DFFE_PN0P_/Q, slack 0.6028
  sign-off's SPEF  worst max path to u_lane_bus.g_history[0].u_ram.u_macro/A_ADDR[1] from u_estimator.lane_q[1]$_DFFE_PN0P_/Q, slack 0.7292

The sign-off command extracts afresh from its own DEF, so an integrator who
times with the hand-off SPEF sees the top up to 127 ps more pessimistic
than sign-off, and 20 ps more optimistic in setup at fast, where that slack
is 3 ns.

Where the worst path is a port path, the written SDC and the sign-off run
differ in the reference register. At fast, setup ends at ``adc_data[29]``,
and the written reference is 10 ps later in mean arrival than the one that
the sign-off run picked at that corner
(``g_dump[3].u_receiver.store_q[188]``), so it reads 15 ps less. In shift
our worst hold with sign-off's extraction is the output path to
``scan_out[27]`` (0.2224 ns at slow), which the sign-off run's report gives
0.3323 ns. The reference differs (``coef_q[9]`` against the sign-off run's
``u_chan_output.chan_valid[5]``, 12 ps apart in mean arrival), and in the
sign-off run's report the capture clock's tree after
``u_lane_clock_mux.u_drive`` has the launch path's delays
(``lane_clock_trunk31183`` 0.1233 ns in both), where our session applies
the 5% late derate there (0.1236 and 0.1366 ns). Most of the gap lies in
the timer rather than the file, since the project's own SDC in our session
reads 30 ps less than sign-off at slow and 18 ps less at fast.

Both levels flat (the hand-off netlists, with each partition's SPEF read
below its instance) give the same setup figures as the top alone. Hold at
slow then ends inside a partition, at ``u_ant0/u_coarse_delay``'s SRAM
(0.2005 ns with the hand-off SPEF), which the top's sign-off figure does not
cover. The partition's own sign-off run gives 0.2123 ns as its worst hold
at slow.

We did not compare the typical corner, nor the timing models against the
sessions that wrote them, and we read the written SDCs in no timer other
than the router's.
