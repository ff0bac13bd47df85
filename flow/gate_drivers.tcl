# CLOCK GATE DRIVERS
# The kit's clock gate sg13g2_slgcp_1 is weak, and its output falls sooner
# than it rises by more as its load grows: 30 ps at 9 fF and 44 ps at 25 fF
# at the slow corner, taken from every high phase behind it. Each gate
# therefore drives one sg13g2_buf_8 beside it, and the tree of the gated
# registers is built from that buffer.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$inst getBBox]
  set units [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMax]) / $units}]
  set y [expr {double([$box yMin]) / $units}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clkbuf_gate -net_name clknet_gate]
  incr count
}
puts "gate_drivers: $count clock gates drive one sg13g2_buf_8 each"
