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
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.48 -spacing 26.96 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM GRIDS
# Horizontal Metal5 straps cross every Metal4 supply pin of each RAM and join
# the TopMetal1 straps above
define_pdn_grid -macro -name rams -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.2 -pitch 30.24 -spacing 12.92 -offset 6.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
