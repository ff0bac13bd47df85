# SUPPLY NETS
# The RAMs' array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 reach the vertical TopMetal1 straps through stacked vias.
# TopMetal1 carries the supply pins, with room between the straps for the
# top's wires over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Horizontal Metal5 straps over the whole core, the RAMs included, join the
# TopMetal1 straps. They stop at the core's edge, since straps that reach the
# die's edge become supply pins. Each strap is centred between two rails.
# The stacked via of a rail needs a Metal5 pad of 0.62 um, and a strap closer
# than 0.24 um to that pad makes the grid drop the via and leave the rail
# open (PDN-0179, seen with the strap's centre 6.0 um up from the core's
# edge, 0.15 um from the pad).
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch [expr {8 * $row_height}] \
  -spacing [expr {4 * $row_height - 2.2}] -offset [expr {1.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.48 -spacing 26.96 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# RAM GRIDS
# The RAMs block Metal1 to Metal4 only, so the core's Metal5 straps cross
# their Metal4 supply pins and need only the vias
define_pdn_grid -macro -name rams -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid rams -layers {Metal4 Metal5}
