# RESET AND SCAN ENABLE TREES
# The scan enable and the resets reach thousands of pins, and the kit's
# fanout limit of 8 binds them as any other net. Left to the design repair,
# the partition's scan enable took 548 buffers where 407 serve. Each net whose
# loads are reset, set and scan enable pins, but for a few, is built here as a
# tree by place: its pins are split into halves across the longer side of
# their box until at most eight stand together, each group is driven by a
# sg13g2_buf_1 at its centre, and the buffers are grouped the same way level
# by level, with sg13g2_buf_4 above the first, until the net's own driver
# has eight loads or fewer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set control_pins {RESET_B SET_B SCE SE}
set tree_fanout 8
set tree_least 32

# Groups of at most FANOUT items {x y name}, split across the longer side
proc fanout_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set first [expr {(($groups + 1) / 2) * $fanout}]
  concat [fanout_groups [lrange $items 0 $first-1] $fanout] \
    [fanout_groups [lrange $items $first end] $fanout]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

set built 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $control_pins [[$iterm getMTerm] getName]] >= 0} {
      lappend loads $iterm
    } else {
      incr other
    }
  }
  # A few other loads, such as a partition's scan enable pin or a gate's
  # enable that opens in reset, stay on the root, up to one in twenty
  if {$other * 20 > [llength $loads] || [llength $loads] < $tree_least} {
    continue
  }
  set name [$net getName]
  set level 0
  set cell sg13g2_buf_1
  set items [lmap iterm $loads {list {*}[pin_place $iterm] [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]}]
  while {[llength $items] > $tree_fanout} {
    incr level
    set next {}
    foreach group [fanout_groups $items $tree_fanout] {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 2}] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name control_tree -net_name control_tree]
      lappend next [list $x $y "[$buffer getName]/A"]
    }
    puts [format "fanout_trees: %s level %d, %d %s" $name $level [llength $next] $cell]
    set items $next
    set cell sg13g2_buf_4
  }
  incr built
}
puts "fanout_trees: $built nets built as trees"
