# GATED TREES
# The trees behind the clock gates are built first, in a run of their own,
# and the tree of the ungated clock net afterwards, which then sees each
# gated tree's latency and balances it. Built in one run, the tree took each
# gate as a plain sink, and at the top the gated registers came up to 1.3 ns
# after the others. A later run keeps these trees as built, and the level's
# hook names the nets that it builds on.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# In the partition each gate drives a pair of inverters of its own first
if {[info exists ::env(FLOW_GATE_PAIRS)] && $::env(FLOW_GATE_PAIRS)} {
  source [file join [file dirname [info script]] gate_drivers.tcl]
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    # A gate that drives its own pair of inverters has its tree behind the pair
    set net [output_net $inst]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match clkbuf_gate* [[lindex $loads 0] getName]]} {
        break
      }
      set net [output_net [lindex $loads 0]]
    }
    lappend gated_nets [$net getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Behind a gate's own buffer the tool leaves a net of a dozen registers
# without a tree, since the buffer drives them all within its limits. The
# kit's fanout limit of 8 still binds, so such registers are split by place
# into clusters of at most eight, each behind a leaf buffer.
foreach name $gated_nets {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] \
        [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set clusters [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $clusters - 1) / $clusters}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set cluster [lrange $sinks $first [expr {$first + $size - 1}]]
    set x [um [expr {[tcl::mathfunc::max 0 {*}[lmap sink $cluster {lindex $sink 0}]] / 2 \
      + [tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 0}]] / 2}]]
    set y [um [expr {[tcl::mathfunc::max 0 {*}[lmap sink $cluster {lindex $sink 1}]] / 2 \
      + [tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 1}]] / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap sink $cluster {lindex $sink 2}] -location [list $x $y] \
      -buffer_name clkbuf_leaf_gate -net_name clknet_leaf_gate
  }
  puts "gated_trees: [llength $sinks] registers behind $name split into $clusters clusters"
}

# The repairs after the second run took the gated trees' cells for data
# buffers and removed them, which left leaf nets of 46 sinks against the
# kit's fanout limit of 8, so every cell of these trees is held as built
set nets [lmap name $gated_nets {$block findNet $name}]
set held 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
        incr held
        lappend next [output_net $inst]
      }
    }
  }
  set nets $next
}
puts "gated_trees: $held cells of the gated trees held"
