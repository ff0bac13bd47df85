# DUTY-CYCLE CHAINS
# The tree balances the capture row and the band against the partitions with
# chains of sg13g2_buf_8, whose falling delay exceeds its rising delay by
# about 9 ps a stage at the slow corner, so that a chain of ten widens the
# high phase of the registers behind it by some 80 ps. Here each clock sink
# of the lane clock gets its distortion, the falling less the rising arrival
# less half the period, and while the worst exceeds FLOW_DUTY_TARGET a
# sg13g2_buf_8 on its way takes sg13g2_buf_4, whose rising delay exceeds its
# falling one. Of the stages on that way, the one that serves the most sinks
# over the target is taken, provided that no sink behind it then falls below
# the target's negative. A partition's lane_clk pin counts with the
# partition's own distortion, FLOW_DUTY_PARTITION, added.
set block [ord::get_db_block]
set target [expr {$::env(FLOW_DUTY_TARGET) * 1.0}]
set partition_duty [expr {$::env(FLOW_DUTY_PARTITION) * 1.0}]
set swap_gain 0.035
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
set swapped {}
for {set round 0} {$round < 60} {incr round} {
  set duty [dict create]
  set worst_pin ""
  set worst 0.0
  foreach pin $sinks {
    set value [duty_of $pin $partition_duty $half_period]
    dict set duty $pin $value
    if {$value > $worst} {
      set worst $value
      set worst_pin $pin
    }
  }
  if {$worst <= $target} {
    break
  }
  set best ""
  set best_count 0
  set cell [dict get $parents $worst_pin]
  while {$cell ne $root} {
    set inst [$block findInst $cell]
    if {[[$inst getMaster] getName] eq "sg13g2_buf_8"} {
      set over 0
      set fits 1
      foreach pin [dict get $sinks_of $cell] {
        set value [dict get $duty $pin]
        if {$value - $swap_gain < -$target} {
          set fits 0
          break
        }
        if {$value > $target} {
          incr over
        }
      }
      if {$fits && $over > $best_count} {
        set best $cell
        set best_count $over
      }
    }
    set cell [dict get $parents $cell]
  }
  if {$best eq ""} {
    puts [format "duty_chains: %s stays at %.0f ps, no stage on its way can take sg13g2_buf_4" $worst_pin [expr {$worst * 1000}]]
    break
  }
  set inst [$block findInst $best]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $best sg13g2_buf_4
  $inst setDoNotTouch $held
  lappend swapped $best
  puts [format "duty_chains: %s takes sg13g2_buf_4 for %d sinks, worst %.0f ps at %s" $best $best_count [expr {$worst * 1000}] $worst_pin]
}
set worst 0.0
set least 0.0
foreach pin $sinks {
  set value [duty_of $pin $partition_duty $half_period]
  set worst [expr {max($worst, $value)}]
  set least [expr {min($least, $value)}]
}
puts [format "duty_chains: %d stages take sg13g2_buf_4; %d sinks from %.0f to %.0f ps by the placement's estimate" \
  [llength $swapped] [llength $sinks] [expr {$least * 1000}] [expr {$worst * 1000}]]
unset_case_analysis [get_ports test_mode]
