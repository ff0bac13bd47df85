# GATED LEAVES
# The leaves behind the top's clock gates switch only while their gate is
# open, and each drives at most eight registers. Where its load stays under
# FLOW_GATED_LEAF_CAP, a sg13g2_inv_8 leaf takes sg13g2_inv_4, whose rising
# and falling delays stay as close at that load. The tree above is kept, so
# the ungated registers' balance is not touched.
set block [ord::get_db_block]
set leaf_cap $::env(FLOW_GATED_LEAF_CAP)
estimate_parasitics -placement

proc gated_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc gated_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend nets [gated_output $inst]
  }
}
set leaves {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![gated_tree_cell $inst]} {
        continue
      }
      set output [gated_output $inst]
      set cells 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [gated_tree_cell [$load getInst]]} {
          incr cells
        }
      }
      if {$cells == 0} {
        lappend leaves $inst
      } else {
        lappend next $output
      }
    }
  }
  set nets $next
}

set resized 0
foreach inst [lsort -unique $leaves] {
  set net [gated_output $inst]
  if {[[$inst getMaster] getName] ne "sg13g2_inv_8"
      || [get_property [get_nets [$net getName]] capacitance] > $leaf_cap} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] sg13g2_inv_4
  $inst setDoNotTouch $held
  incr resized
}
puts [format "gated_leaves: %d of %d leaves behind the clock gates take sg13g2_inv_4 (load under %.3f pF)" \
  $resized [llength [lsort -unique $leaves]] $leaf_cap]
