# ROWS
# The kit has no tap cells. Rows stop one row short of the macros above and
# below and 2.88 um beside them.
cut_rows -halo_width_x 2.88 -halo_width_y 3.78

# Rows that reach into the keep-out end 2.88 um before it, so that no rail
# or cell enters it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keep_x0 [expr {[$die xMax] - round(200.0 * $units)}]
set keep_y0 [expr {[$die yMax] - round(200.0 * $units)}]
set halo [expr {round(2.88 * $units)}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0 - $halo} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($keep_x0 - $halo - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr trimmed
}
puts "rows: $trimmed rows trimmed at the keep-out"
