# LONG WIRES
# The lane bus's wires to the history RAMs cross the band's RAM rows, and
# after routing they came out up to half again as heavy as placement had
# estimated them (0.27 pF for 0.18 pF), which left the RAMs' enables 0.27 ns
# late. The nets into the RAMs are therefore given repeaters at least every
# 800 um, whatever their estimated load, with the level's own margins. The
# other nets are held meanwhile: given to all 468 long nets, the limit took
# 580 buffers, most of them on the scan enable's and the resets' trees.
set block [ord::get_db_block]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set into_ram 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isBlock] && [string match RM_* [$master getName]]} {
      set into_ram 1
      break
    }
  }
  if {!$into_ram} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -max_wire_length 800 -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
foreach net $held_nets {
  $net setDoNotTouch 0
}

# SETUP REPAIR
# Global placement made no buffers, so setup is repaired here, after the
# design repair and before the cells are legalized
repair_timing_helper -setup
