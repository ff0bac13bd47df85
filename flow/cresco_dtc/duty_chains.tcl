# DUTY-CYCLE CHAINS
# The tree balances the capture row and the band against the partitions with
# chains of sg13g2_buf_8, whose falling delay exceeds its rising delay by
# about 9 ps a stage at the slow corner, so that a long chain widens the high
# phase of the registers behind it. Each sink of the lane clock gets its
# distortion, the falling less the rising arrival less half the period, a
# partition's lane_clk pin with the partition's own signed difference from
# its timing view added, and while one lies out of bounds a stage on its way
# is swapped: a sg13g2_buf_8 takes sg13g2_buf_4, whose rising delay exceeds
# its falling one, where the high phase is too wide, and the reverse where it
# is too narrow. A swap also moves the stage's delay, so one that takes the
# skew more than FLOW_DUTY_SKEW_GROWTH over its start is taken back.
source [file join [file dirname [info script]] clock_figures.tcl]
set block [ord::get_db_block]
set target [expr {$::env(FLOW_DUTY_TARGET) * 1.0}]
set skew_growth [expr {$::env(FLOW_DUTY_SKEW_GROWTH) * 1.0}]
figures_start
set start [figures_measure]
puts "duty_chains: before, [figures_text $start]"
set skew_bound [expr {[dict get $start skew] + $skew_growth}]

# SWAPS
# Routing has moved the low side by up to 20 ps more than the high side, so
# that bound is 15 ps tighter than the target. Each swap is timed, and taken
# back if it puts a sink behind it out of bounds that was within them, or
# further out.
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
  foreach pin $::figures_sinks {
    set value [figures_duty $pin]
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
  foreach cell [figures_path $worst_pin] {
    if {[[[$block findInst $cell] getMaster] getName] eq $from} {
      set count 0
      foreach pin [dict get $::figures_sinks_of $cell] {
        if {[duty_out [dict get $duty $pin] $target $low_bound] > 0} {
          incr count
        }
      }
      lappend candidates [list $cell $count]
    }
  }
  set taken ""
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    lassign $candidate cell count
    set inst [$block findInst $cell]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $to
    set fits [expr {[duty_out [figures_duty $worst_pin] $target $low_bound] < $worst_out}]
    foreach pin [dict get $::figures_sinks_of $cell] {
      set before [duty_out [dict get $duty $pin] $target $low_bound]
      set after [duty_out [figures_duty $pin] $target $low_bound]
      if {$after > 0 && $after > $before} {
        set fits 0
        break
      }
    }
    if {$fits && [dict get [figures_measure] skew] > $skew_bound} {
      set fits 0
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
set state [figures_measure]
puts [format "duty_chains: %d stages swapped; after, %s" [llength $swapped] [figures_text $state]]
figures_end
