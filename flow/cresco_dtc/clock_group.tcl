set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc switch_cell {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "clock_group: no cell $name"
  }
  return $inst
}

# The orientation of a cell that mirrors one of the given orientation
proc mirrored {orient} {
  dict get {R0 MY MX R180 MY R0 R180 MX} $orient
}

# AXIS
# The axis of the group lies near the middle of the south edge, on a half
# Metal2 track and on the site grid, so that pins and cells can both be
# placed as mirror images about it
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal2]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_pitch
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $middle - 10 * $units && [$box xMax] > $middle + 10 * $units} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set site [[[lindex $rows 0] getSite] getWidth]
set row_origin [[[lindex $rows 0] getBBox] xMin]
set half_track [expr {$track_pitch / 2}]
set axis [expr {$track_origin + ($middle - $track_origin) / $half_track * $half_track}]
while {($axis - $row_origin) % $site != 0} {
  incr axis $half_track
}

# SAMPLE CLOCKS
# Six tracks either side of the axis
proc pin_at {name x} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer Metal2 -force_to_die_boundary \
    -location [list [expr {double($x) / $units}] [expr {double([[[ord::get_db_block] getDieArea] yMin]) / $units}]]
}
pin_at clk_a [expr {$axis - 6 * $track_pitch}]
pin_at clk_b [expr {$axis + 6 * $track_pitch}]

# REFERENCE INPUT
# The reference lane enters east of the clocks, four tracks apart, since its
# filter and requantizers feed the broadcast up the central channel
set position 12
foreach name [concat [lmap bit {0 1 2 3 4 5 6 7} {format "adc_ref_data\[%d\]" $bit}] adc_ref_ovr] {
  pin_at $name [expr {$axis + $position * $track_pitch}]
  incr position 4
}

proc place_at {inst x row orient} {
  $inst setOrient $orient
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  puts [format "clock_group: %s %s at %.2f %.2f" [$inst getName] $orient \
    [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {double([[$row getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# CLOCK GATES
# The gates sit in the first row, back to back at the axis, the b gate the
# mirror image of the a gate, so that both pins see the same wire to their
# gate's clock input and both gates the same wire to their inverters
set gate_a [switch_cell $block u_clock_switch.u_gate_a]
set gate_b [switch_cell $block u_clock_switch.u_gate_b]
set first [lindex $rows 0]
set orient [$first getOrient]
place_at $gate_a [expr {$axis - [[$gate_a getMaster] getWidth]}] $first $orient
place_at $gate_b $axis $first [mirrored $orient]

# OUTPUT STAGES
# Centred above the gates, or half a site west where a cell has an odd
# number of sites: the inverters behind the gates as mirror images, the
# switch's output gate, the lane clock's test mux and its driver, where the
# trunk leaves north, and the housekeeping clock's test mux on top. Each
# mux's scan side stands beside its clock side.
proc centred {block name row} {
  upvar 1 axis axis row_origin row_origin site site
  set inst [switch_cell $block $name]
  set x [expr {$axis - [[$inst getMaster] getWidth] / 2}]
  set x [expr {$x - ($x - $row_origin) % $site}]
  place_at $inst $x $row [$row getOrient]
  return $inst
}

proc beside {block name neighbour side} {
  set inst [switch_cell $block $name]
  set row_y [lindex [$neighbour getLocation] 1]
  if {$side eq "west"} {
    set x [expr {[lindex [$neighbour getLocation] 0] - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[lindex [$neighbour getLocation] 0] + [[$neighbour getMaster] getWidth]}]
  }
  $inst setOrient [$neighbour getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

set second [lindex $rows 1]
set invert_a [switch_cell $block u_clock_switch.u_invert_a]
set invert_b [switch_cell $block u_clock_switch.u_invert_b]
place_at $invert_a [expr {$axis - [[$invert_a getMaster] getWidth]}] $second [$second getOrient]
place_at $invert_b $axis $second [mirrored [$second getOrient]]
centred $block u_clock_switch.u_clock_or [lindex $rows 2]
set row 3
foreach mux {u_lane_clock_mux u_hk_clock_mux} {
  set pass [centred $block $mux.u_pass0 [lindex $rows $row]]
  beside $block $mux.u_pass1 $pass east
  centred $block $mux.u_join [lindex $rows [expr {$row + 1}]]
  centred $block $mux.u_drive [lindex $rows [expr {$row + 2}]]
  incr row 3
}
