# BAD INPUT
# The b clock gate is moved one site east, off the mirror image of the a
# gate, and a channelizer port register is moved down to the band's south
# strip
set block [ord::get_db_block]
set gate [$block findInst u_clock_switch.u_gate_b]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 480}] $y
$gate setPlacementStatus FIRM
foreach iterm [[[$block findBTerm {chan_data[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "Q"} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 300000}]
    $inst setPlacementStatus FIRM
  }
}
