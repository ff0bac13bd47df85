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

# A row at y that holds a span, or NULL
proc row_holding {block y span} {
  lassign $span x0 x1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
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

  # Rows may stop short of the mirror image, so the a buffer moves toward
  # the axis, and then to the nearest rows, until both places lie in rows
  set found 0
  for {set step 0} {$step <= 20 && !$found} {incr step} {
    foreach candidate [list [expr {$y + $step * $row_height}] [expr {$y - $step * $row_height}]] {
      for {set shifted $x} {!$found && $shifted <= $axis - $buffer_width} {incr shifted $site} {
        set mirror_span [list [expr {2 * $axis - $shifted - $buffer_width}] [expr {2 * $axis - $shifted}]]
        set row [row_holding $block $candidate [list $shifted [expr {$shifted + $buffer_width}]]]
        if {$row ne "NULL" && [row_holding $block $candidate $mirror_span] ne "NULL"} {
          set found 1
          set x $shifted
          set y $candidate
        }
      }
    }
  }
  if {!$found} {
    utl::error FLW 962 "clock_trunk: no row within 20 rows of [um $y] um holds [um $x] um and its mirror image"
  }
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
# Inverters at most 250 um apart, an even number of them, carry the lane
# clock from its test mux north in the central channel to the hub, which
# drives the tree of the partitions, the band and the capture row. A chain
# of sg13g2_buf_16 widened the high phase by 7 ps a stage at the slow
# corner, while each pair of inverters pays its own distortion back. The
# mux is held dont_touch with the switch group, so it is released while the
# trunk goes in behind it.
set mux [cell_named $block u_lane_clock_mux.u_drive]
unset_dont_touch [$mux getName]
set net [output_net $mux]
set mux_y [um [lindex [$mux getLocation] 1]]
set stages [expr {int(ceil(($hub_y - $mux_y) / 250.0))}]
set stages [expr {$stages + $stages % 2}]
set inverter [[ord::get_db] findMaster sg13g2_inv_16]
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$mux_y + $stage * ($hub_y - $mux_y) / $stages}]
  set name lane_clock_trunk_$stage
  set inst [odb::dbInst_create $block $inverter $name]
  set next [odb::dbNet_create $block ${name}_net]
  $next setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $next
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $next
  $inst setLocation [expr {round($hub_x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  lappend trunk $inst
  set net $next
  puts [format "clock_trunk: %s at %.1f %.1f" $name $hub_x $y]
}
global_connect
set hub_net $net
set_dont_touch [$mux getName]
foreach inst $trunk {
  $inst setDoNotTouch 1
}

# TREE NETS
# The trees behind the clock gates come first, then those on the
# housekeeping clock behind its test mux and on the hub's net. The trunk and
# the sample clocks keep the wiring given above.
source [file join [file dirname [info script]] .. gated_trees.tcl]
set tree_nets [list [[output_net [cell_named $block u_hk_clock_mux.u_drive]] getName] [$hub_net getName]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock_trunk: trees on [llength $tree_nets] nets, hub at [format {%.1f %.1f} $hub_x $hub_y]"
