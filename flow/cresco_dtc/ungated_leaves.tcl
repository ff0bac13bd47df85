# UNGATED LEAVES
# The lane clock reaches the top's own ungated registers through the
# switch's NAND gates and the chains that balance them against the
# partitions, and each stage widens the high phase: by 58 ps at most, 67
# ps in the median and 76 ps at most once the estimator's banks were gated
# and the chains grew, against the 71 ps that mode A leaves. The leaves of
# these registers therefore take sg13g2_buf_4, whose rising delay exceeds
# its falling delay by 22 to 30 ps at the slow corner, which narrows the
# phase back. Leaves behind a clock gate and leaves of the partitions' pins
# keep their cells.
set block [ord::get_db_block]

proc leaf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set nets [list [leaf_output [$block findInst u_lane_clock_mux.u_drive]]]
set leaves {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set cells {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend cells $inst
      } elseif {[[$inst getMaster] isBlock] || $master eq "sg13g2_slgcp_1"} {
        incr other
      }
    }
    foreach inst $cells {
      lappend next [leaf_output $inst]
    }
    # A buffer that drives registers alone is a leaf of ungated registers
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $cells] == 0 && $other == 0 && $driver ne "NULL"
        && [[$driver getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16} && [string match clkbuf_* [$driver getName]]} {
      lappend leaves $driver
    }
  }
  set nets $next
}
foreach inst $leaves {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] sg13g2_buf_4
  $inst setDoNotTouch $held
}
puts "ungated_leaves: [llength $leaves] leaves of the top's ungated registers take sg13g2_buf_4"
