# CLOCK BALANCE
# The tree builder balances the gated branches, the band and the capture row
# against the partitions only coarsely. Each round tries the next size up
# for every tree cell on the way to the latest sinks and the next size down
# on the way to the earliest ones, and keeps the one change that lowers the
# cost most: the skew, and half the spread between the latest and the
# earliest sinks, which tells changes apart where several branches hold the
# extremes. A partition's registers count through its timing view. A change
# is not taken if a sink's distortion goes beyond the bound or further beyond
# it than it started (clock gates up to the worst gate's start), or if a pin
# on either side of the cell goes over the slew bound or over its own slew
# before. Resized cells are legalized with the repairs that follow, which
# also mend any hold that a change took.
source [file join [file dirname [info script]] clock_figures.tcl]
set block [ord::get_db_block]
set skew_target [expr {$::env(FLOW_BALANCE_SKEW) * 1.0}]
set duty_bound [expr {$::env(FLOW_BALANCE_DUTY) * 1.0}]
set slew_bound [expr {$::env(FLOW_BALANCE_SLEW) * 1.0}]
set min_gain [expr {$::env(FLOW_BALANCE_GAIN) * 1.0}]
figures_start
set state [figures_measure]
puts "clock_balance: before, [figures_text $state], latest at $::figures_hi_pin, earliest at $::figures_lo_pin"

proc balance_cost {state} {
  expr {[dict get $state skew] + 0.5 * [dict get $state spread]}
}

# SIZES
set ::balance_family {1 2 4 8 16}
proc balance_resized {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
    return ""
  }
  set index [expr {[lsearch $::balance_family $size] + $step}]
  if {$index < 1 || $index >= [llength $::balance_family]} {
    return ""
  }
  return ${base}_[lindex $::balance_family $index]
}

proc balance_replace {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $held
}

# DISTORTION
set duty_start $::figures_duty_of
set gate_start 0.0
dict for {pin duty} $duty_start {
  if {[dict get $::figures_kinds $pin] eq "gate"} {
    set gate_start [expr {max($gate_start, abs($duty))}]
  }
}
proc balance_duty_fits {duty_start gate_start bound} {
  dict for {pin duty} $::figures_duty_of {
    set allowed [expr {[dict get $::figures_kinds $pin] eq "gate" ? $gate_start : abs([dict get $duty_start $pin])}]
    if {abs($duty) > max($bound, $allowed)} {
      return 0
    }
  }
  return 1
}

# SLEW
# The slews at every load of the nets on both sides of a cell, which a
# change of its size moves
proc balance_slews {name} {
  set slews [dict create]
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [get_pins -quiet [figures_pin_name $load]]
      if {[llength $pin] && [$load isInputSignal]} {
        dict set slews [figures_pin_name $load] [get_property $pin slew_max]
      }
    }
  }
  return $slews
}

proc balance_slew_fits {name before bound} {
  dict for {pin slew} [balance_slews $name] {
    set allowed [expr {[dict exists $before $pin] ? max($bound, [dict get $before $pin]) : $bound}]
    if {$slew > $allowed + 0.0005} {
      return 0
    }
  }
  return 1
}

# The cells on the way to the latest and the earliest sinks, clock gates aside
proc balance_trials {paths} {
  set trials {}
  foreach {side values} [list 1 $::figures_late_of -1 $::figures_early_of] {
    set order [expr {$side > 0 ? "-decreasing" : "-increasing"}]
    set count 0
    foreach {pin value} [lsort -stride 2 -index 1 -real $order $values] {
      if {abs($value) > 1e8} {
        continue
      }
      foreach cell [figures_path $pin] {
        if {![string match sg13g2_slgcp_* [[[[ord::get_db_block] findInst $cell] getMaster] getName]]} {
          lappend trials [list $cell $side]
        }
      }
      if {[incr count] >= $paths} {
        break
      }
    }
  }
  lsort -unique $trials
}

set changes 0
for {set round 0} {$round < $::env(FLOW_BALANCE_ROUNDS)} {incr round} {
  if {[dict get $state skew] <= $skew_target} {
    break
  }
  set best ""
  set best_cost [expr {[balance_cost $state] - $min_gain}]
  foreach trial [balance_trials $::env(FLOW_BALANCE_PATHS)] {
    lassign $trial cell step
    set from [[[$block findInst $cell] getMaster] getName]
    set to [balance_resized $from $step]
    if {$to eq ""} {
      continue
    }
    set slews_before [balance_slews $cell]
    balance_replace $cell $to
    set trial_state [figures_measure]
    if {[balance_cost $trial_state] < $best_cost && [balance_duty_fits $duty_start $gate_start $duty_bound]
        && [balance_slew_fits $cell $slews_before $slew_bound]} {
      set best_cost [balance_cost $trial_state]
      set best [list $cell $from $to]
    }
    balance_replace $cell $from
  }
  if {$best eq ""} {
    set state [figures_measure]
    puts "clock_balance: round $round, no change on the way to $::figures_hi_pin or $::figures_lo_pin lowers the cost"
    break
  }
  lassign $best cell from to
  balance_replace $cell $to
  incr changes
  set state [figures_measure]
  puts "clock_balance: round $round, $cell $from to $to, [figures_text $state]"
}
puts "clock_balance: $changes cells resized; after, [figures_text $state]"
figures_end
