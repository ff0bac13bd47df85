set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc cell_named {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "clock_trunk: no cell $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# GEOMETRY
# The hub stands where the central channel crosses the channel between the
# partition rows, so that the four lane_clk pins, each at the middle of its
# partition's inner edge, lie at equal distance from it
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
set hub_x [um [expr {([lindex $easts 1] + [lindex $wests 2]) / 2}]]
set hub_y [um [expr {([lindex $norths 1] + [lindex $souths 2]) / 2}]]

# SAMPLE CLOCKS
# Each sample clock drives its clock gate straight from the pin, so that the
# two sides stay mirror images up to the switch's output gate. The switch's
# own registers of each side hang on two buffers behind the pin, which keeps
# every clock net within the kit's fanout limit of 8. The a side's buffers
# stand at the middle of their registers, and the b side's at their mirror
# images about the edge where the two gates meet, fixed, so that both pin
# nets carry the same wire and load and both gates see the same slew.
set gate_a [cell_named $block u_clock_switch.u_gate_a]
set gate_b [cell_named $block u_clock_switch.u_gate_b]
set axis [[$gate_a getBBox] xMax]
if {[[$gate_b getBBox] xMin] != $axis} {
  utl::error FLW 961 "clock_trunk: the switch's gates do not meet at one edge"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_south [[$block getCoreArea] yMin]
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]

proc mirrored {orient} {
  dict get {R0 MY MX R180 MY R0 R180 MX} $orient
}

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  utl::error FLW 962 "clock_trunk: no row at [um $y] um"
}

proc switch_registers {block side} {
  set registers {}
  foreach iterm [[[$block findBTerm clk_$side] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "u_clock_switch.u_gate_$side"} {
      lappend registers $iterm
    }
  }
  lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $registers
}

set groups_a [switch_registers $block a]
set groups_b [switch_registers $block b]
set half_a [expr {([llength $groups_a] + 1) / 2}]
set half_b [expr {([llength $groups_b] + 1) / 2}]
set groups_a [list [lrange $groups_a 0 $half_a-1] [lrange $groups_a $half_a end]]
set groups_b [list [lrange $groups_b 0 $half_b-1] [lrange $groups_b $half_b end]]
foreach group_a $groups_a group_b $groups_b index {0 1} {
  # The a buffer at the middle of its registers, on the site grid of a row,
  # west of the axis
  set xs [lmap iterm $group_a {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $group_a {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set y [expr {$core_south + round(double($y - $core_south) / $row_height) * $row_height}]
  set x [expr {min($x - ($x - $axis) % $site, $axis - $buffer_width)}]
  set row [row_at $block $y]
  foreach side {a b} group [list $group_a $group_b] \
      place [list $x [expr {2 * $axis - $x - $buffer_width}]] \
      orient [list [$row getOrient] [mirrored [$row getOrient]]] {
    set pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [um $place] [um $y]] \
      -buffer_name clk_${side}_registers -net_name clk_${side}_registers]
    set inst [$block findInst [$buffer getName]]
    $inst setOrient $orient
    $inst setLocation $place $y
    $inst setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
    puts [format "clock_trunk: %d registers of clk_%s behind %s at %.2f %.2f %s" \
      [llength $pins] $side [$buffer getName] [um $place] [um $y] $orient]
  }
}

# LANE CLOCK TRUNK
# Buffers at most 250 um apart carry the lane clock from its test mux north
# in the central channel to the hub, which drives the tree of the partitions,
# the band and the capture row. The mux is held dont_touch with the switch
# group, so it is released while the first buffer goes in behind it.
set mux [cell_named $block u_lane_clock_mux.u_drive]
unset_dont_touch [$mux getName]
set net [output_net $mux]
set mux_y [um [lindex [$mux getLocation] 1]]
set stages [expr {int(ceil(($hub_y - $mux_y) / 250.0))}]
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$mux_y + $stage * ($hub_y - $mux_y) / $stages}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [list $hub_x $y] \
    -buffer_name lane_clock_trunk -net_name lane_clock_trunk]
  lappend trunk $buffer
  set net [output_net $buffer]
  puts [format "clock_trunk: %s at %.1f %.1f" [$buffer getName] $hub_x $y]
}
set hub_net $net
set_dont_touch [$mux getName]
foreach buffer $trunk {
  set_dont_touch [$buffer getName]
}

# TREE NETS
# The trees behind the clock gates come first, then those on the
# housekeeping clock behind its test mux and on the hub's net. The trunk and
# the sample clocks keep the wiring given above.
source [file join [file dirname [info script]] .. gated_trees.tcl]
set tree_nets [list [[output_net [cell_named $block u_hk_clock_mux.u_drive]] getName] [$hub_net getName]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock_trunk: trees on [llength $tree_nets] nets, hub at [format {%.1f %.1f} $hub_x $hub_y]"
