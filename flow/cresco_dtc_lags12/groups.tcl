# AREA FOR TIME
# The top closes with half a nanosecond in hand, so its repairs are told to
# buy less time with area than by default
if {[info exists ::env(FLOW_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(FLOW_AREA_PER_PERIOD)
}

# The clock switch and the pins at the middle of the south edge come first,
# so that the first placement already sees them
source [file join [file dirname [info script]] .. cresco_dtc clock_group.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc dbu {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# MACRO HALOS
# The macros' halos are cut from the rows already, so no cell is legalized
# into them. Kept as soft blockages too, they made the placer find no free
# row area in the regions of the central channel, the south channel and the
# band at this outline (GPL-0303 and GPL-0301, with the regions holding 20
# to 93% of their rows), so they are taken off before the first placement.
set halos 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr halos
  }
}
puts "groups: $halos soft blockages of macro halos taken off"

# GEOMETRY
# The channels and the band follow from where the partitions stand
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partitions [$inst getBBox]
  }
}
set wests [lsort -integer [lmap box $partitions {$box xMin}]]
set easts [lsort -integer [lmap box $partitions {$box xMax}]]
set souths [lsort -integer [lmap box $partitions {$box yMin}]]
set norths [lsort -integer [lmap box $partitions {$box yMax}]]
set channel_west [lindex $easts 1]
set channel_east [lindex $wests 2]
set row_channel_south [lindex $norths 1]
set row_channel_north [lindex $souths 2]
set south_top [lindex $souths 0]
set band_south [lindex $norths end]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}

# The history RAMs take the band's west part, and the estimator stands east
# of them, above the coefficient table and west of the keep-out
set history_east [$core xMin]
set history_south [$core yMax]
set history_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    set history_east [expr {max($history_east, [$box xMax])}]
    set history_south [expr {min($history_south, [$box yMin])}]
    set history_north [expr {max($history_north, [$box yMax])}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set coef_box [$inst getBBox]
  }
}

set keep_west [$die xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keep_west [$box xMin]
  }
}

# The eight top rows, over the strip of the upper history RAMs' pins
set north_south [expr {$row_top - 8 * $row_height}]

# The strip under the coefficient table and the foot of the column west of
# it. The column's lower 130 um leave both this region and the estimator's
# at about 97% of their rows.
set receiver_north [expr {$band_south + [dbu 115.0]}]

# The reference filter takes the middle 1,600 um of the south channel,
# beside the reference pins. Left to the whole channel, the placer spreads
# the filter's stages along the five rows and their wires cross the die. The
# lanes' port registers stand fixed at their pins and need no region.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set reference_west [expr {$middle - [dbu 800.0]}]
set reference_east [expr {$middle + [dbu 800.0]}]

# The registers of the clock switch take 300 um of the central channel, 60 um
# above their clock gates and muxes at the middle of the south edge, at about
# half the rows' density. The channel's mouth stays free for the reference
# filter's outputs and the clock trunk, which climb past it.
set switch_bottom [expr {$south_top + [dbu 60.0]}]
set switch_top [expr {$switch_bottom + [dbu 300.0]}]

# The upper RAMs' read word, merged in the north strip, takes the strip's
# east end, so that it reaches the reply beside the estimator past the RAMs'
# east edge rather than across them on TopMetal1
set merge_west [expr {$history_east - [dbu 150.0]}]

# The upper partitions' copies of the reference broadcast stand in the
# channel between the rows beside their pins, so that one copy of the
# reference, not two, climbs the central channel past the clock switch
set relay_west [expr {$channel_west - [dbu 150.0]}]
set relay_east [expr {$channel_east + [dbu 150.0]}]

# GROUPS BY NAME
# Each region holds the cells whose hierarchical name matches one of its
# patterns. The band's east part takes the estimator and the frame timer. It
# also takes the lane registers that the host sets and the multiplexer that
# reads the lane registers back, because nearly all of that multiplexer's 450
# inputs come from the estimator and only its 32-bit result goes west.
#
# The coefficient table's read registers, their host half and clock gate, the load sender
# and the dump receiver of the upper east partition take the strip under the
# table and the foot of the column west of it. The receiver's shift register
# then never straddles the table, which wires cross on TopMetal1 only.
#
# Wires cross the history RAM rows only on TopMetal1 and in the gap between
# the columns, so the band's west part is split by strip. The south strip
# takes the lane bus, and the upper RAMs' read registers and the host halves
# cut from them stay in the north strip at their pins, which leaves 64 read
# wires as the main traffic across the RAMs. The register port and the reset
# synchronizers take the strip's west end, beside their pins. The top rows take the channelizer port
# registers and the dump receiver of the upper west partition.
#
# The receivers of the lower partitions join the band too, the west one in
# the north strip over the upper RAMs' pins and the east one in the
# estimator's region, so that only their byte streams travel the channels.
# The channels hold the port registers, the reference and the clock switch.
# The central channel, which carries the clock trunk and the buses, is left
# to buffers and to the reference broadcast registers, which have no region
# and stand beside the partitions' pins.
set register_port_east [expr {[$core xMin] + [dbu 400.0]}]
set regions [list \
  coefficient [list [list $history_east $band_south [$coef_box xMin] $receiver_north] \
                    [list [$coef_box xMin] $band_south [$core xMax] [$coef_box yMin]]] \
    [list {^g_dump\[3\]\.} {^u_lane_bus\.(u_coef_table|coef_q|coef_half_q|u_coef_gate)} {^u_estimator\.u_load_sender\.}] \
  estimator [list [list $history_east $receiver_north [$coef_box xMin] $north_south] \
                  [list [$coef_box xMin] [$coef_box yMax] [$core xMax] $north_south]] \
    [list {^u_estimator\.} {^u_frame_timer\.} {^g_dump\[1\]\.} \
      {^u_lane_bus\.(top_rdata_q|u_top_read_gate|g_manual|u_gains_gate|gains|loop_mode)}] \
  upper_history [list [list [$core xMin] $history_north $merge_west $north_south]] \
    [list {^u_lane_bus\.g_history\[[23]\]\.} {^g_dump\[0\]\.}] \
  upper_merge [list [list $merge_west $history_north $history_east $north_south]] \
    [list {^u_lane_bus\.upper_half_q}] \
  band [list [list $register_port_east $band_south $history_east $history_south]] \
    [list {^u_lane_bus\.}] \
  register_port [list [list [$core xMin] $band_south $register_port_east $history_south]] \
    [list {^u_reg_port\.} {^u_(lane|host|bridge|hk)_reset_sync\.}] \
  north [list [list [$core xMin] $north_south $keep_west [$core yMax]]] \
    [list {^u_chan_output\.} {^g_dump\[2\]\.}] \
  reference [list [list $reference_west [$core yMin] $reference_east $south_top]] \
    [list {^u_adc_capture\.(ref_sample_q|ref_ovr_q|tap_q|near_|far_|hilbert_q|in_phase_q|quadrature_q)} \
      {^u_adc_capture\.(frame_mark_q|overrange_count_q|ref_overrange)}] \
  switch [list [list $channel_west $switch_bottom $channel_east $switch_top]] \
    [list {^u_clock_switch\.}] \
  relay [list [list $relay_west $row_channel_south $relay_east $row_channel_north]] \
    [list {^u_adc_capture\.ref_(i|q)\[(8|9|1[0-5])\]} {^u_adc_capture\.ref_frame\[[23]\]}]]
set free_patterns [list {^u_adc_capture\.}]

proc region_of {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach {region boxes expressions} $patterns {
    foreach expression $expressions {
      if {[regexp $expression $plain]} {
        return $region
      }
    }
  }
  return ""
}

set label [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  set region [region_of $name $regions]
  if {$region eq "" && [region_of $name [list free {} $free_patterns]] ne ""} {
    set region free
  }
  if {$region ne ""} {
    dict set label $name $region
  } else {
    lappend unnamed $inst
  }
}

# FLAT CELLS BY CONNECTION
# Synthesis leaves most gates with flat names. A gate joins the region of the
# cells that it drives, so that a cone of logic stands with the register at
# its end and only the wires into the cone cross between regions. Rounds
# carry the labels back through the cone. A gate that drives only ports or
# partitions follows the cells that drive it. Nets of many pins (resets, scan
# enable) say nothing about where a gate belongs and are not counted.
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {($direction eq "loads") != $output} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [[$other_inst getMaster] getType] eq "CORE"} {
        lappend found [$other_inst getName]
      }
    }
  }
  return $found
}

for {set round 0} {$round < 40} {incr round} {
  set found [dict create]
  foreach inst $unnamed {
    set name [$inst getName]
    if {[dict exists $label $name]} {
      continue
    }
    set loads [neighbours $inst loads]
    set voters [expr {[llength $loads] > 0 ? $loads : [neighbours $inst drivers]}]
    set votes [dict create]
    foreach other $voters {
      if {[dict exists $label $other]} {
        dict incr votes [dict get $label $other]
      }
    }
    if {[dict size $votes] > 0} {
      dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set label [dict merge $label $found]
}

# Gates whose loads never got a label follow their drivers
foreach inst $unnamed {
  set name [$inst getName]
  if {[dict exists $label $name]} {
    continue
  }
  set votes [dict create]
  foreach other [neighbours $inst drivers] {
    if {[dict exists $label $other]} {
      dict incr votes [dict get $label $other]
    }
  }
  if {[dict size $votes] > 0} {
    dict set label $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}

# REGIONS
# The placer keeps every other cell out of a region, whatever its type, so
# the regions hold for global placement only and are taken off before the
# first repair
foreach {name boxes expressions} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + [um $dx] * [um $dy]}]
      }
    }
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  set count 0
  dict for {inst_name inst_region} $label {
    if {$inst_region eq $name} {
      set inst [$block findInst $inst_name]
      $group addInst $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  puts [format "groups: %-9s %6d cells, %7.0f um2 in %7.0f um2 of rows, %4.1f %%" \
    $name $count $cell_area $area [expr {100.0 * $cell_area / $area}]]
}
