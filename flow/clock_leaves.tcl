# CLOCK LEAVES
# The tree builder drives every sink cluster with sg13g2_buf_2, which draws a
# quarter of the internal power of sg13g2_buf_8. Its rising and falling
# delays part as its load grows, and the difference narrows the high phase,
# which has only 71 ps to spare in mode A. A leaf keeps sg13g2_buf_2 where
# it drives at most FLOW_CLOCK_LEAF_CAP and no clock gate, and takes
# sg13g2_buf_8 elsewhere.
set block [ord::get_db_block]
set leaf_cap $::env(FLOW_CLOCK_LEAF_CAP)
set small sg13g2_buf_2
set large sg13g2_buf_8
estimate_parasitics -placement

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# GATED TREES
# Every buffer and inverter behind a gate of the design's own clock gates
set behind_gate [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend nets [output_net $inst]
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst] && ![dict exists $behind_gate [$inst getName]]} {
        dict set behind_gate [$inst getName] 1
        lappend next [output_net $inst]
      }
    }
  }
  set nets $next
}

# SIZES
set kept 0
set resized 0
set reasons [dict create gate 0 gated 0 load 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $small || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  set drives_gate 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set drives_gate 1
    }
  }
  set load [get_property [get_nets [$net getName]] capacitance]
  if {[dict exists $behind_gate [$inst getName]]} {
    dict incr reasons gated
  }
  if {$drives_gate} {
    dict incr reasons gate
  } elseif {$load > $leaf_cap} {
    dict incr reasons load
  }
  if {$drives_gate || $load > $leaf_cap} {
    # A cell held as built keeps its hold, with its new size
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $large
    $inst setDoNotTouch $held
    incr resized
  } else {
    incr kept
  }
}
puts [format "clock_leaves: %d leaves keep %s, %d take %s (%d drive a clock gate, %d drive over %.3f pF); %d leaves stand behind a gate" \
  $kept $small $resized $large [dict get $reasons gate] [dict get $reasons load] $leaf_cap [dict get $reasons gated]]
