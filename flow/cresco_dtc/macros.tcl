set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_west [expr {double([$die xMin]) / $units}]
set die_east [expr {double([$die xMax]) / $units}]
set die_south [expr {double([$die yMin]) / $units}]
set die_north [expr {double([$die yMax]) / $units}]
set core_west [expr {double([$core xMin]) / $units}]
set core_east [expr {double([$core xMax]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]

proc macro_named {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "macros: no macro $name"
  }
  return $inst
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

# PARTITIONS
# Two rows of two, a channel of just under 30 um from the die edge and from
# each other, on the Metal2 and Metal3 pitches so that the partitions' pins
# stay on the top's tracks. The west ones stand R0 and the east ones MY, so
# that every partition's inner edge, with its clock, buses and scan pins,
# faces the central channel.
set channel_x [expr {floor(30.0 / 0.48) * 0.48}]
set channel_y [expr {floor(30.0 / 0.42) * 0.42}]
set partition [[macro_named $block u_ant0] getMaster]
set partition_width [expr {double([$partition getWidth]) / $units}]
set partition_height [expr {double([$partition getHeight]) / $units}]
set west_x [expr {$die_west + $channel_x}]
set east_x [expr {$west_x + $partition_width + $channel_x}]
set south_y [expr {$die_south + $channel_y}]
set north_y [expr {$south_y + $partition_height + $channel_y}]
place_fixed [macro_named $block u_ant0] $west_x $south_y R0
place_fixed [macro_named $block u_ant1] $east_x $south_y MY
place_fixed [macro_named $block u_ant2] $west_x $north_y R0
place_fixed [macro_named $block u_ant3] $east_x $north_y MY

# TOP BAND
# The history RAMs stand in two columns of two, back to back: the lower row
# R0 with its pins facing south and the upper row MX with its pins facing
# north, each pin edge with a 90-um strip for its registers and the top's
# logic. The coefficient table sits in the lower row, flush east under the
# keep-out, pins south.
set strip 90.0
set band_south [expr {$north_y + $partition_height}]
set history [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set history_width [expr {double([$history getWidth]) / $units}]
set history_height [expr {double([$history getHeight]) / $units}]
# The gap between the columns is the only place where wires cross the RAM
# rows below TopMetal1, so it is a channel of its own for the lane bus
set column_gap 20.0
# The two strips share what the RAM rows leave of the band up to the core's
# north edge, with the rows on the row grid
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]
set lower_y [expr {($band_south + $core_north - 2 * $history_height) / 2}]
set lower_y [expr {$core_south + round(($lower_y - $core_south) / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $history_height}]
foreach {index x y orient} [list \
  0 $core_west $lower_y R0 \
  1 [expr {$core_west + $history_width + $column_gap}] $lower_y R0 \
  2 $core_west $upper_y MX \
  3 [expr {$core_west + $history_width + $column_gap}] $upper_y MX] {
  place_fixed [macro_named $block "u_lane_bus.g_history\[$index\].u_ram.u_macro"] $x $y $orient
}
set table [macro_named $block u_lane_bus.u_coef_table.u_macro]
set table_width [expr {double([[$table getMaster] getWidth]) / $units}]
place_fixed $table [expr {$core_east - $table_width}] $lower_y R0

if {$lower_y - $band_south < $strip - $row_height || $core_north - $upper_y - $history_height < $strip - $row_height} {
  utl::error FLW 931 "macros: the history rows leave a strip under [expr {$strip - $row_height}] um"
}

# KEEP-OUT
# The north-east 200 x 200 um is the ADC's process and temperature monitor:
# every layer is obstructed there, so that no cell, wire or strap enters
set keepout 200.0
set keep_x0 [expr {int(round(($die_east - $keepout) * $units))}]
set keep_y0 [expr {int(round(($die_north - $keepout) * $units))}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
  }
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
puts "macros: keep-out from [expr {$keep_x0 / $units}] [expr {$keep_y0 / $units}]"
