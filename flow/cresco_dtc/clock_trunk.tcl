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
  if {[[$inst getMaster] getName] eq "dtc_antenna"} {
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
# two sides stay mirror images up to the switch's output gate. The switch's own registers
# of each side hang on two buffers behind the pin, which keeps every clock
# net within the kit's fanout limit of 8.
foreach side {a b} {
  set net [[$block findBTerm clk_$side] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "u_clock_switch.u_gate_$side"} {
      lappend registers $iterm
    }
  }
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $registers]
  set half [expr {([llength $registers] + 1) / 2}]
  foreach group [list [lrange $registers 0 $half-1] [lrange $registers $half end]] {
    set pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set x [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name clk_${side}_registers -net_name clk_${side}_registers]
    puts "clock_trunk: [llength $pins] registers of clk_$side behind [$buffer getName]"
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
