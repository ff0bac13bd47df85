# BAD INPUT
# The dump store RAM is flipped so that its pins face the north edge, and the
# first two scan chains are joined into one of over 560 flops
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_dump_store*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
set tail [[$block findBTerm {scan_out[1]}] getNet]
set head [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$head getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect $tail
}
