Top placement by regions
========================

The top's cells had been spread over the whole die (run record *First placements*).
The placement now gives each group of the top's logic a region for global
placement: the estimator, the coefficient-table read registers and the frame
timer east of the history RAMs, the lane bus, register port and resets on the
west RAM pin strips, the channelizer registers and one dump receiver in the
top rows, and the capture row in the south channel. Flat-named gates follow
the register that they drive. The regions are dropped before repair, since
the tool keeps every other cell out of a region and repair buffers could then
not be legalized. The clock switch group is fixed on the axis between the
clk_a and clk_b pins, with the two gates as mirror images, and every ADC and
channelizer port register is fixed on the nearest free site to its pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS (ns)
   * - place-2
     - as found
     - -2.461 / -15.52
   * - scratch
     - regions kept through repair
     - legalization failed
   * - scratch
     - regions dropped before repair
     - +0.489 / 0
   * - scratch
     - clock group and port registers fixed first
     - +0.756 / 0
   * - place-3
     - band split east and west, reference filter region, partition at its
       routed size
     - +0.766 / 0

The band cannot hold the top's 444,000 um2 of cells beside its SRAMs (about
396,000 um2 of rows), so the west, east and middle channels are filled to
about 77%. The central channel (25%) and the south channel (42%) keep room
for the trunk, the buses and the capture row. The plan lists this as an open
item.
