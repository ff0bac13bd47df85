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
# die's edge become supply pins. Each strap is centred between two rails,
# 0.24 um or more clear of the 0.62-um Metal5 pad of a rail's stacked via,
# or the grid drops the via and leaves the rail open (PDN-0179).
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
# their Metal4 supply pins and need only the vias. The grid takes every
# macro master that the partition holds.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name rams -cells [lsort -unique $rams] -grid_over_boundary
add_pdn_connect -grid rams -layers {Metal4 Metal5}
