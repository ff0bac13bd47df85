# PARTITION DELAY
# The tree builder hangs the partitions' lane_clk pins on the hub with their
# view's insertion, but the top's own registers end behind the gated trees,
# the band's chains and the capture row, so the partitions' registers came
# earlier than the top's own. Each partition pin therefore takes a chain of
# sg13g2_buf_8 in the central channel beside it, one stage at a time, while
# the latest arrival of its registers by the partition's view stays at least
# half a stage before the latest register of the top. The view's earliest
# arrival is that of the partition's RAM clock pins, which its own tree
# takes up to 0.3 ns early, so the latest is the one matched.
source [file join [file dirname [info script]] clock_figures.tcl]
set block [ord::get_db_block]
set stage_cell $::env(FLOW_PARTITION_DELAY_CELL)
set stage_limit $::env(FLOW_PARTITION_DELAY_STAGES)
figures_start
set state [figures_measure]
puts "partition_delay: before, [figures_text $state]"

proc latest_register {} {
  set most -1e9
  dict for {pin value} $::figures_late_of {
    if {[dict get $::figures_kinds $pin] eq "register"} {
      set most [expr {max($most, $value)}]
    }
  }
  return $most
}

# The middle of the central channel, from the partitions' places
set easts {}
set wests {}
foreach inst [$block getInsts] {
  if {[figures_is_partition [$inst getMaster]]} {
    lappend easts [[$inst getBBox] xMax]
    lappend wests [[$inst getBBox] xMin]
  }
}
set channel_x [expr {([lindex [lsort -integer $easts] 1] + [lindex [lsort -integer $wests] 2]) / 2}]

set stage_delay 0.1
set added 0
foreach pin [lsort [dict keys [dict filter $::figures_kinds value partition]]] {
  lassign [split $pin /] partition pin_name
  set pin_box [[[$block findInst $partition] findITerm $pin_name] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  for {set stage 0} {$stage < $stage_limit} {incr stage} {
    set gap [expr {[latest_register] - [dict get $::figures_late_of $pin]}]
    if {$gap < 0.5 * $stage_delay} {
      break
    }
    set before [dict get $::figures_late_of $pin]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $stage_cell \
      -location [list [expr {double($channel_x) / [$block getDbUnitsPerMicron]}] [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]] -buffer_name partition_clock_delay -net_name partition_clock_delay]
    set_dont_touch [$buffer getName]
    incr added
    figures_walk_tree
    set state [figures_measure]
    set stage_delay [expr {max(0.02, [dict get $::figures_late_of $pin] - $before)}]
  }
  puts [format "partition_delay: %s, %d stages, latest register %.3f ns, the partition's %.3f ns" \
    $pin $stage [latest_register] [dict get $::figures_late_of $pin]]
}

# MEMORY DELAY
# The tree builder may hang a RAM of the top high on the tree, so that its
# clock pin comes before every register, and the skew counts every sink.
# Such a pin takes a chain of the same stages beside it, one at a time,
# while it stays at least half a stage before the earliest register of the
# top or of a partition by its view.
proc earliest_register {} {
  set least 1e9
  dict for {pin value} $::figures_early_of {
    if {[dict get $::figures_kinds $pin] in {register partition}} {
      set least [expr {min($least, $value)}]
    }
  }
  return $least
}

set stage_delay 0.1
foreach pin [lsort [dict keys [dict filter $::figures_kinds value memory]]] {
  set cut [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]]
  set pin_box [$iterm getBBox]
  set place [list [expr {double([$pin_box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$pin_box yMin]) / [$block getDbUnitsPerMicron]}]]
  for {set stage 0} {$stage < $stage_limit} {incr stage} {
    set gap [expr {[earliest_register] - [dict get $::figures_early_of $pin]}]
    if {$gap < 0.5 * $stage_delay} {
      break
    }
    set before [dict get $::figures_early_of $pin]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $stage_cell -location $place \
      -buffer_name memory_clock_delay -net_name memory_clock_delay]
    set_dont_touch [$buffer getName]
    incr added
    figures_walk_tree
    set state [figures_measure]
    set stage_delay [expr {max(0.02, [dict get $::figures_early_of $pin] - $before)}]
  }
  if {$stage > 0} {
    puts [format "partition_delay: %s, %d stages, earliest register %.3f ns, the memory's %.3f ns" \
      $pin $stage [earliest_register] [dict get $::figures_early_of $pin]]
  }
}
puts "partition_delay: $added stages; after, [figures_text $state]"
figures_end
