# DUTY-CYCLE CHAINS
# The tree balances the capture row and the band against the partitions with
# chains of sg13g2_buf_8, whose falling delay exceeds its rising delay by
# about 9 ps a stage at the slow corner, so that a chain of ten widens the
# high phase of the registers behind it by some 80 ps. Here each clock sink
# of the lane clock gets its distortion, the falling less the rising arrival
# less half the period, and while one lies out of bounds a stage on its way
# is swapped: a sg13g2_buf_8 takes sg13g2_buf_4, whose rising delay exceeds
# its falling one, where the high phase is too wide, and the reverse where it
# is too narrow. A partition's lane_clk pin counts with the partition's own
# distortion, FLOW_DUTY_PARTITION, added.
set block [ord::get_db_block]
set target [expr {$::env(FLOW_DUTY_TARGET) * 1.0}]
set partition_duty [expr {$::env(FLOW_DUTY_PARTITION) * 1.0}]
set half_period [expr {[get_property [get_clocks lane_clk] period] / 2.0}]
# The flow's constraints leave test_mode free, so scan_clk shares the tree;
# the lane clock is judged alone while these swaps are made
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc duty_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc duty_pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# TREE
# Each buffer, inverter and clock gate below the lane clock's drive, with the
# sinks behind it; a sink is a register, memory or partition clock pin
set parents [dict create]
set sinks_of [dict create]
set sinks {}
set root [[$block findInst u_lane_clock_mux.u_drive] getName]
set stack [list [list $root [duty_output [$block findInst $root]]]]
while {[llength $stack] > 0} {
  set stack [lassign $stack item]
  lassign $item parent net
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || $master eq "sg13g2_slgcp_1"} {
      dict set parents [$inst getName] $parent
      lappend stack [list [$inst getName] [duty_output $inst]]
    } else {
      set pin [duty_pin_name $iterm]
      lappend sinks $pin
      dict set parents $pin $parent
    }
  }
}
foreach pin $sinks {
  set cell [dict get $parents $pin]
  while {$cell ne $root} {
    dict lappend sinks_of $cell $pin
    set cell [dict get $parents $cell]
  }
}

proc duty_of {pin partition_duty half_period} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  set duty [expr {$fall - $rise - $half_period}]
  if {[string match */lane_clk $pin]} {
    set duty [expr {$duty + ($duty >= 0 ? $partition_duty : -$partition_duty)}]
  }
  return $duty
}

# SWAPS
# A sink over the target takes a sg13g2_buf_4 for a sg13g2_buf_8 on its way,
# a sink under the negative bound the reverse. Routing has moved the low
# side by up to 20 ps more than the high side, so that bound is 15 ps
# tighter than the target. Each swap is timed, and taken back if it puts a
# sink behind it out of bounds that was within them, or further out.
set low_bound [expr {$target - 0.015}]

proc duty_out {value target low_bound} {
  expr {$value > $target ? $value - $target : ($value < -$low_bound ? -$low_bound - $value : 0.0)}
}

set swapped {}
set stuck [dict create]
for {set round 0} {$round < 80} {incr round} {
  set duty [dict create]
  set worst_pin ""
  set worst_out 0.0
  foreach pin $sinks {
    set value [duty_of $pin $partition_duty $half_period]
    dict set duty $pin $value
    set out [duty_out $value $target $low_bound]
    if {$out > $worst_out && ![dict exists $stuck $pin]} {
      set worst_out $out
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    break
  }
  set worst [dict get $duty $worst_pin]
  if {$worst > 0} {
    lassign {sg13g2_buf_8 sg13g2_buf_4} from to
  } else {
    lassign {sg13g2_buf_4 sg13g2_buf_8} from to
  }
  # Stages on the way, those that serve the most sinks out of bounds first
  set candidates {}
  set cell [dict get $parents $worst_pin]
  while {$cell ne $root} {
    if {[[[$block findInst $cell] getMaster] getName] eq $from} {
      set count 0
      foreach pin [dict get $sinks_of $cell] {
        if {[duty_out [dict get $duty $pin] $target $low_bound] > 0} {
          incr count
        }
      }
      lappend candidates [list $cell $count]
    }
    set cell [dict get $parents $cell]
  }
  set taken ""
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    lassign $candidate cell count
    set inst [$block findInst $cell]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $to
    set fits [expr {[duty_out [duty_of $worst_pin $partition_duty $half_period] $target $low_bound] < $worst_out}]
    foreach pin [dict get $sinks_of $cell] {
      set before [duty_out [dict get $duty $pin] $target $low_bound]
      set after [duty_out [duty_of $pin $partition_duty $half_period] $target $low_bound]
      if {$after > 0 && $after > $before} {
        set fits 0
        break
      }
    }
    if {$fits} {
      $inst setDoNotTouch $held
      set taken $cell
      lappend swapped $cell
      puts [format "duty_chains: %s takes %s for %d sinks, worst %.0f ps at %s" $cell $to $count [expr {$worst * 1000}] $worst_pin]
      break
    }
    replace_cell $cell $from
    $inst setDoNotTouch $held
  }
  if {$taken eq ""} {
    puts [format "duty_chains: %s stays at %.0f ps, no stage on its way can take %s" $worst_pin [expr {$worst * 1000}] $to]
    dict set stuck $worst_pin 1
  }
}
set worst 0.0
set least 0.0
foreach pin $sinks {
  set value [duty_of $pin $partition_duty $half_period]
  set worst [expr {max($worst, $value)}]
  set least [expr {min($least, $value)}]
}
puts [format "duty_chains: %d stages swapped; %d sinks from %.0f to %.0f ps by the placement's estimate" \
  [llength $swapped] [llength $sinks] [expr {$least * 1000}] [expr {$worst * 1000}]]
unset_case_analysis [get_ports test_mode]
