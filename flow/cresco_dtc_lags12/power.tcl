# SUPPLY NETS
# The RAMs' array supply and the partitions' supply join the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Horizontal TopMetal2 straps run over the whole die and carry the supply
# pins. Rails on Metal1 reach them through vertical TopMetal1 straps, which
# stand in the channels and the band and are cut over the partitions, whose
# own TopMetal1 straps take their place. Every layer is obstructed in the
# keep-out, so the straps stop short of it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.48 -spacing 26.96 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -spacing 32.8 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRIDS
# Vias join the top's TopMetal2 straps to each partition's TopMetal1 supply pins
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -macro -name partitions -cells [lsort -unique $partitions] -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# RAM GRIDS
# Horizontal Metal5 straps cross every Metal4 supply pin of each band RAM and
# join the TopMetal1 straps above
define_pdn_grid -macro -name rams -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.2 -pitch 30.24 -spacing 12.92 -offset 6.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
