# LONG WIRES
# The lane bus's wires to the history RAMs cross the band's RAM rows, and
# after routing they came out up to half again as heavy as placement had
# estimated them (0.27 pF for 0.18 pF), which left the RAMs' enables 0.27 ns
# late. Every net is therefore given repeaters at least every 800 um,
# whatever its estimated load, with the level's own margins.
repair_design -max_wire_length 800 -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint

# SETUP REPAIR
# Global placement made no buffers, so setup is repaired here, after the
# design repair and before the cells are legalized
repair_timing_helper -setup
