# REGIONS OFF
# Buffers of the repairs and the clock tree join no region, and the placer
# would keep them out of every region, so the regions go once global
# placement has put the cells in them
set block [ord::get_db_block]
set count 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr count
}
puts "ungroup: $count regions removed"
