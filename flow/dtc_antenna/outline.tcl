foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
proc area_um2 {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# AREA
# Flops become scan flops after the floorplan, so their growth is counted now
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set scan_master [$db findMaster sg13g2_s$flop]
    set scan_growth [expr {$scan_growth + [area_um2 $scan_master] - [area_um2 $master]}]
  }
}

# Tree, hold, antenna and repair cells on the scanned netlist, as the first
# routed partition grew from 305,351 to 332,071 um2
set repair_growth 1.09
set final_cell_area [expr {($cell_area + $scan_growth) * $repair_growth}]
set utilization 0.53
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]

# SHAPE
# Two rows of two partitions with 30-um channels, under the top's band, make
# the top 1.5 times as wide as high: 2 w + 3 cx = 1.5 (2 h + 2 cy + band).
# The band holds two rows of history RAMs (118.78 um each) back to back with
# a 90-um strip at each pin edge, which gives the top's own logic its room.
set margin_x 3.84
set margin_y 3.78
set slope 1.5
set channel_x [expr {floor(30.0 / 0.48) * 0.48}]
set channel_y [expr {floor(30.0 / 0.42) * 0.42}]
set band [expr {2 * 118.78 + 2 * 90.0}]
set offset [expr {$slope * (2 * $channel_y + $band) / 2 - 1.5 * $channel_x}]
set extra [expr {$offset + $slope * 2 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$extra + sqrt($extra ** 2 + 4 * $slope * $core_area)) / (2 * $slope)}]

set row_height 3.78
set site_width 0.48
# Both sides are rounded up, the width by the rule, so that the top's band
# keeps its height
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {$slope * $core_height + $extra}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "cells %.0f um2, scan growth %.0f um2, after repair %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $final_cell_area $macro_area]
puts [format "rule: core %.2f x %.2f um, die %.2f x %.2f um, die ratio to the rule %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / ($slope * $die_height + $offset)}]]

# KEPT OUTLINE
# Release 1.2 keeps release 1.1's outline, so that the partition drops in
# where release 1.1 stood, and the rule's outline is only reported
set die_width 1345.44
set die_height 687.96
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "kept: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

set out [open $::env(FLOW_OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
