CRESCO-DTC constraints
======================

Both levels are constrained in three modes, with one SDC file for each mode
and level. A fourth file at each level, the flow's SDC, drives synthesis,
placement, the clock tree and repair. Sign-off reads the layout flat, so the
files name ports and leaf pins only. Synthesis joins the names of flattened
levels with a dot, and the files rely on that (``u_clock_switch.u_gate_b``).

.. list-table::
   :header-rows: 1

   * - file
     - level
     - use
   * - ``constraints/cresco_dtc_func_a.sdc``
     - top
     - mode A, sign-off
   * - ``constraints/cresco_dtc_func_b.sdc``
     - top
     - mode B, sign-off
   * - ``constraints/cresco_dtc_shift.sdc``
     - top
     - scan shift, sign-off
   * - ``constraints/cresco_dtc_flow.sdc``
     - top
     - synthesis and layout
   * - ``constraints/dtc_antenna_func_a.sdc``
     - partition
     - mode A, sign-off
   * - ``constraints/dtc_antenna_func_b.sdc``
     - partition
     - mode B, sign-off
   * - ``constraints/dtc_antenna_shift.sdc``
     - partition
     - scan shift, sign-off
   * - ``constraints/dtc_antenna_flow.sdc``
     - partition
     - synthesis, layout and the partition's timing views

Modes and clocks
----------------

The clocking is that of the plan, sections *Clocks*, *Clock switch* and
*Resets*. At the top the lane clock is a generated clock. In the functional
modes it is named at the output of the clock switch's output gate
(``u_clock_switch.u_clock_or/Y``), from ``clk_a`` or ``clk_b``. In shift it
is named at the lane clock mux's driver (``u_lane_clock_mux.u_drive/X``),
from ``scan_clk``, which also reaches the housekeeping tree through its own
mux. The sample clocks stay defined in shift
for the clock switch, whose registers are not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - top clocks (ns)
     - partition clock on ``lane_clk`` (ns)
     - held by case analysis
   * - ``func_a``
     - ``clk_a`` 7.142, ``clk_b`` 8.928, ``clk_hk`` 20, ``lane_clk`` from ``clk_a``
     - ``lane_clk`` 7.142
     - ``test_mode`` = 0, ``scan_en`` = 0, b gate output = 0, ``scan_in`` = 0 (top)
   * - ``func_b``
     - as ``func_a``, ``lane_clk`` from ``clk_b``
     - ``lane_clk`` 8.928
     - ``test_mode`` = 0, ``scan_en`` = 0, a gate output = 0, ``scan_in`` = 0 (top)
   * - ``shift``
     - ``scan_clk`` 40, ``lane_clk`` from ``scan_clk``, ``clk_a``, ``clk_b``
     - ``scan_clk`` 40
     - ``test_mode`` = 1, ``scan_en`` = 1, b gate output = 0, both reset pins = 1

Every file sets the specification's uncertainties (setup 0.2 ns on the sample
and lane clocks, 0.5 ns on ``clk_hk``, 1.0 ns on the scan clock, hold 0.05 ns
on all), derates of 5% early and late on cells and nets, an
``sg13g2_buf_4`` driver on every input and 10 fF on every output. The
func_a and func_b files of both levels also set the specification's
shortest lane-clock pulse, 3.5 ns high and low, so that the timer judges
the pulse at every clock pin.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. Each
file sources ``/opt/signoff/sdc.tcl`` after clocks, case analysis and loads,
and takes the clock and reference pin from ``at_mean_arrival``.

At the top the budgets are the specification's. In shift every functional
port is also timed against the scan clock with the scan ports' budget of
16 ns, since the tester drives and strobes them in the same cycle.

.. list-table::
   :header-rows: 1

   * - top ports
     - clock
     - func_a (ns)
     - func_b (ns)
     - shift (ns)
   * - ``adc_*`` in
     - lane_clk
     - 0.6 to 3.2
     - 0.6 to 4.0
     - 0 to 16
   * - ``chan_*`` out
     - lane_clk
     - 0 to 2.9
     - 0 to 3.6
     - 0 to 16
   * - ``reg_*`` in and out
     - clk_hk (scan_clk in shift)
     - 0 to 10
     - 0 to 10
     - 0 to 16
   * - ``scan_in``, ``scan_out``
     - lane_clk
     - held, cut
     - held, cut
     - 0 to 16

The partition's ports are registered at both ends at the top (interface note,
section *Partition ports (dtc_antenna)*), except the clock, the resets' assertion and the
scan signals. A path across the boundary therefore has one register at each
end, and we give each side half of the period. The partition keeps an input
delay of 50% of the period and an output delay of 50%, with a minimum of 0.
That leaves the partition 3.37 ns in mode A from the pin to its first
register, which needs about 1 ns, and the top the other 3.57 ns for its
clock-to-output and the wire across the die, which needs about 2 ns for the
longest crossing (load bus from the north band to a south partition). The
same rule gives 4.46 ns in mode B and 20 ns in shift, where the top's scan
budget of 16 ns plus its own wiring stays below the partition's 20 ns.

.. list-table::
   :header-rows: 1

   * - partition ports
     - func_a (ns)
     - func_b (ns)
     - shift (ns)
   * - every input
     - 0 to 3.571
     - 0 to 4.464
     - 0 to 20
   * - every output
     - 0 to 3.571
     - 0 to 4.464
     - 0 to 20

The partition's resets are asserted asynchronously and released by a
``lane_clk`` register at the top, so their release is timed like any other
input. In the functional modes the partition's scan ports are timed as well,
which costs nothing, since each chain begins and ends at a register.

Exceptions
----------

Every exception has its reason in a comment above it in the file. This is the
whole list.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - case analysis ``test_mode``
     - top, every mode
     - 0 in the functional modes and 1 in shift. It sets the clock muxes and
       the reset bypasses of the plan, sections *Test clocks* and *Resets*.
   * - case analysis ``scan_en``
     - both levels, every mode
     - 0 in the functional modes (flops take D, clock gates follow their
       enables) and 1 in shift.
   * - case analysis on the idle gate's ``GCLK``
     - top
     - The switch keeps the unselected side's gate closed: the b gate in
       mode A and in shift (test mode clears the switch's sequence, and
       the lane test mux leaves the switch out), the a gate in mode B.
   * - case analysis ``scan_in`` = 0
     - top, functional modes
     - With ``scan_en`` low no flop takes a scan input, and the constant
       stands for that.
   * - case analysis ``rst_hk_n``, ``rst_lane_n`` = 1 (top), ``rst_lane_n``,
       ``rst_host_n`` = 1 (partition)
     - shift
     - The resets stay inactive through shift, because test mode passes the
       pins straight to the registers.
   * - generated ``lane_clk``
     - top
     - Named on an inner pin, at the switch output in the functional modes
       and at the lane clock mux in shift, as described above.
   * - false path to ``scan_out``
     - top, functional modes
     - The scan outputs carry chain data only in shift. Their output delay
       of 0 in these modes is there only to name the clock.
   * - ``set_max_delay`` 7.142 ns ``-ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_hk_n`` and ``rst_lane_n``
     - top, functional modes
     - Both pins are asynchronous and reach only synchronizers. An input
       delay of 0 against ``clk_hk`` gives the timer a start for the bound,
       which replaces every check from the pins.
   * - ``set_max_delay`` 7.142 ns ``-ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_hk`` and ``lane_clk``
     - top, functional modes
     - Register port bridge: request and write data into the lane clock,
       acknowledge and read data back. Data are held while the level that
       qualifies them passes a synchronizer.
   * - the same between ``clk_hk`` and ``clk_a``, ``clk_b``
     - top, functional modes (``scan_clk`` in place of ``clk_hk`` in shift)
     - Clock switch: the select into each side, the presence flags, and the
       enables and presence counts back into the housekeeping clock.
   * - the same between ``clk_a`` and ``clk_b``
     - top, every mode
     - Clock switch: each side's enable into the other side's clock.

One bound serves every crossing: one period of ``clk_a``, the fastest clock.
It is well above the longest crossing wire and below the time that a
synchronized level takes to qualify its data (two destination periods), so
the data of the bridge can never be taken before it has settled. No clock
groups appear in the sign-off files.

Flow SDC
--------

The flow's SDC is mode A with ``scan_en`` and ``test_mode`` left free, so
that the shift paths get hold repair and ``scan_en`` gets a buffer tree. At
the top it also defines ``scan_clk``, and the test muxes put it on the lane
and housekeeping trees. ``scan_clk`` is declared physically exclusive with
``lane_clk`` and ``clk_hk``, which it replaces behind the muxes. With
``test_mode`` free, the timer infers a clock gating check on the NAND gate
that passes ``scan_clk`` in each test mux, which the file disables, since
``scan_clk`` rests low whenever ``test_mode`` changes. The test
ports are timed against ``scan_clk`` with the scan budget, and at the
partition against ``lane_clk`` with the partition's half period. At the top
the ADC inputs also carry the shift mode's zero minimum delay against
``scan_clk``, since the tester drives them in the scan cycle and the sign-off
run found hold misses of up to 16 ps there before. The reset bound also
covers the path through the test mode bypass to every register.

The flow must source the same file again after the clock tree is built, with
``set ::clock_tree_built 1`` first, so that the port delays take their
reference pins from the built tree. A partition's timing views are written
with ``set ::timing_view 1`` ahead of reading its flow SDC. The file then
leaves out the port drivers, which a view would otherwise count into every
arc.

Files for sign-off
------------------

The flow writes, for each level:

.. list-table::
   :header-rows: 1

   * - path
     - content
   * - ``build/LEVEL/synth.v``
     - synthesized netlist, before scan
   * - ``build/LEVEL/final.def``
     - routed layout
   * - ``build/LEVEL/final.gds``
     - GDS of the routed layout
   * - ``build/dtc_antenna/dtc_antenna.lef``
     - the partition's abstract, for the top
   * - ``build/dtc_antenna/dtc_antenna_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's timing views, one session for each corner

Checks of the files
-------------------

Every file was read by OpenSTA and by ``signoff run --early`` against
netlists synthesized from the current RTL, with a timing view of the
synthesized partition at the top. The early runs pass at both levels. The
plain ``check_setup`` has only these warnings, which sign-off accepts:

* In the functional modes ``scan_clk``, and in shift ``clk_hk``, has no input
  delay. The mode's test mux deselects it, so it reaches no register.
* The flow SDC gives the lane and housekeeping registers two clocks each, a
  functional one and ``scan_clk``, as intended.

The scan chains were not yet stitched in those netlists, so the paths from
``scan_in`` and to ``scan_out`` were not seen. The layout's own sign-off run
judges them.
