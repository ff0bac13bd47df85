# CLOCK GATE DRIVERS
# The kit's clock gate sg13g2_slgcp_1 rises more slowly than it falls, by
# 17 ps into 1 fF and 32 ps into 23 fF at the slow corner, and every high
# phase behind it is that much shorter. Each gate therefore drives a pair of
# inverters beside it, from which the tree of its registers is built: an
# sg13g2_inv_1, whose small input keeps the gate's load low, into an
# sg13g2_inv_8. The weak first inverter rises more slowly than it falls,
# and in the pair that delays the falling edge, which gives back most of
# what the gate takes. With an sg13g2_inv_16 the pair gave back more than
# that, and the partition's gated registers, clocked from the top, had their
# low phase 60 ps short.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set first_master [$db findMaster sg13g2_inv_1]
set second_master [$db findMaster sg13g2_inv_8]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  incr count
  set inner [odb::dbNet_create $block clknet_gate_invert_$count]
  set middle [odb::dbNet_create $block clknet_gate_drive_$count]
  $inner setSigType CLOCK
  $middle setSigType CLOCK
  set first [odb::dbInst_create $block $first_master clkbuf_gate_invert_$count]
  set second [odb::dbInst_create $block $second_master clkbuf_gate_drive_$count]
  $output disconnect
  $output connect $inner
  [$first findITerm A] connect $inner
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $net

  set box [$inst getBBox]
  $first setLocation [$box xMax] [$box yMin]
  $first setOrient [$inst getOrient]
  $first setPlacementStatus PLACED
  $second setLocation [expr {[$box xMax] + [$first_master getWidth]}] [$box yMin]
  $second setOrient [$inst getOrient]
  $second setPlacementStatus PLACED

  # Held, so that the tree builder builds behind the pair and keeps it
  $first setDoNotTouch 1
  $second setDoNotTouch 1
}
global_connect
detailed_placement
puts "gate_drivers: $count clock gates drive a pair of inverters each"
