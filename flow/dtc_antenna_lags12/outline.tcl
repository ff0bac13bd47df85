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

# Tree, hold, antenna and repair cells on the scanned netlist, as the base's
# first routed partition grew from 305,351 to 332,071 um2
set repair_growth 1.09
set final_cell_area [expr {($cell_area + $scan_growth) * $repair_growth}]
set utilization 0.53
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]

# SHAPE
# Two rows of two partitions under the top's band make the top 1.5 times as
# wide as high: 2 W + 3 cx = 1.5 (2 H + 2 cy + band) for a partition die of
# W x H. With the base's channels and band this is W = 1.5 H + 313.5 um.
set margin_x 3.84
set margin_y 3.78
set slope 1.5
set channel_x [expr {floor(30.0 / 0.48) * 0.48}]
set channel_y [expr {floor(30.0 / 0.42) * 0.42}]
set band 417.88
set offset [expr {$slope * (2 * $channel_y + $band) / 2 - 1.5 * $channel_x}]
set extra [expr {$offset + $slope * 2 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$extra + sqrt($extra ** 2 + 4 * $slope * $core_area)) / (2 * $slope)}]

# Both sides are rounded up, the height to whole rows and the width by the
# rule to whole sites, so that the top's band keeps at least its height
set row_height 3.78
set site_width 0.48
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {$slope * $core_height + $extra}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.0f um2, scan growth %.0f um2, after repair %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $final_cell_area $macro_area]
puts [format "outline: by the rule, core %.2f x %.2f um, die %.2f x %.2f um (rule offset %.2f um), %.1f %% planned" \
  $core_width $core_height $die_width $die_height $offset \
  [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]

# FROZEN OUTLINE
# The outline froze with the RTL at release 1.4, as the rule gave it for
# that synthesis; a later netlist keeps it and is only reported against it
set die_width 1436.16
set die_height 748.44
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "outline: frozen die %.2f x %.2f um, %.1f %% planned" $die_width $die_height \
  [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(FLOW_OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
