# MACROS
# The west edge is the partition's outer edge and the east edge its inner one,
# which faces the top's central channel in both the R0 and the MY copies.
# Both RAMs stand flush with the core's corners: their pin pitch matches no
# track pitch, so snapping them to the tracks would gain nothing.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $units}]
set core_east [expr {double([$core xMax]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]

proc macro_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "macros: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# COARSE DELAY RAM
# South edge at the outer corner, flipped so that its pins face north into the delay logic
set delay_ram [macro_of $block *u_coarse_delay*.u_macro]
place_macro -macro_name [$delay_ram getName] -location [list $core_west $core_south] -orientation MX -exact
$delay_ram setPlacementStatus FIRM

# DUMP STORE RAM
# North edge at the inner corner, pins facing south into the correlator
set dump_ram [macro_of $block *u_dump_store*.u_macro]
set dump_width [expr {double([[$dump_ram getMaster] getWidth]) / $units}]
set dump_height [expr {double([[$dump_ram getMaster] getHeight]) / $units}]
place_macro -macro_name [$dump_ram getName] \
  -location [list [expr {$core_east - $dump_width}] [expr {$core_north - $dump_height}]] -orientation R0 -exact
$dump_ram setPlacementStatus FIRM

# PIN STRIPS
# Each pin edge keeps a strip of 45 um inside the core, clear of the other macro,
# for the registers beside the pins and for the pins' wires
set strip 45.0
foreach ram [list $delay_ram $dump_ram] {
  set box [$ram getBBox]
  set west [expr {double([$box xMin]) / $units}]
  set east [expr {double([$box xMax]) / $units}]
  if {[$ram getOrient] eq "MX"} {
    set strip_box [list $west [expr {double([$box yMax]) / $units}] $east [expr {double([$box yMax]) / $units + $strip}]]
  } else {
    set strip_box [list $west [expr {double([$box yMin]) / $units - $strip}] $east [expr {double([$box yMin]) / $units}]]
  }
  lassign $strip_box x0 y0 x1 y1
  if {$y0 < $core_south || $y1 > $core_north} {
    utl::error FLW 911 "macros: the pin strip of [$ram getName] leaves the core"
  }
  foreach other [list $delay_ram $dump_ram] {
    if {$other eq $ram} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 * $units && [$other_box xMax] > $x0 * $units
        && [$other_box yMin] < $y1 * $units && [$other_box yMax] > $y0 * $units} {
      utl::error FLW 912 "macros: [$other getName] lies in the pin strip of [$ram getName]"
    }
  }
  puts "macros: [$ram getName] [[$ram getMaster] getName] [$ram getOrient] at [format %.2f $west] [format %.2f [expr {double([$box yMin]) / $units}]]"
}
