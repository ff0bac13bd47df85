Partition from placement to a sign-off run
==========================================

``make final-dtc_antenna`` takes the partition from placement through the
clock tree, global and detailed routing, antenna repair and fill to its
GDS, and ``make abstract-dtc_antenna`` writes its LEF and a Liberty view at
each corner, one corner a session.

Power grid
----------

With Metal5 straps over the whole partition the grid tool left some Metal1
rails unconnected (PDN-0179). The rails join TopMetal1 by stacked vias, each
with a 0.62-um Metal5 pad, and a 2.2-um Metal5 strap whose centre stood 6.0
um above the core edge came within 0.15 um of the pad above one rail, where
the rule wants 0.24 um, so the tool dropped that via. The straps are now
centred between rails, with pitch and offset computed from the row height,
and cover the whole core, the RAMs included. Straps that reached the die
edge had become Metal5 supply pins, so they stop at the core edge.

Runs
----

* route-1: global route overflowed by 15 tracks on 10 edges in the 3.8-um
  strip beside the dump RAM, which sits flush with the inner edge where the
  pins were. The inner-edge pins now stop 10 um short of that RAM.
* route-2: no overflow; the router's 98 violations fell to 0 in three
  passes. Utilization was 50.8%, under the 51% floor, because the outline
  assumed 15% growth for the tree and repair.
* route-3: the growth factor is now the measured 1.09. The die is
  1,309.92 x 703.08 um and the routed utilization 52.7%. The whole sign-off
  run passed every layout and timing check (setup +0.329 ns, hold +0.053 ns,
  clock skew 0.121 ns, port skew 0.063 ns, clock slew 59.7 ps, power 25.9 mW,
  IR drop 0.047% with ideal supplies on the TopMetal1 pins, no DRC). It
  failed on stale pending rows, on RTL that the mutant reader could not
  take, and on the missing record row.
* route-4: after the register bus was narrowed and the reset-valued gated
  banks were opened in reset, the run gave setup +0.423 ns, hold +0.064 ns,
  52.6%, 25.6 mW, and 26 checks passed. Gate-level simulation failed once
  from a random start (SCRATCH read unreset; mended in ``00d9f92``), and the
  mutants stood at 24 of 30 (80%, bar 85%).

Not checked: metal density (no metal fill is inserted).
