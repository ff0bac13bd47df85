# SHARED TIE CELLS
# Placement leaves tie cells that each drive a few inputs, often one. Here
# every tied input of a kind is collected, the inputs are taken in bands of
# rows from west to east and back, and each run of up to eight neighbours
# (the kit's fanout limit) within a short span gets one tie cell at its
# centre. Tied pins of a memory share ties only within a shorter span.
# Tie nets that reach a port are left as they are. The detailed
# placer then legalizes the new cells.
# With FLOW_TIE_SCOPE set to blocks, only the ties of memory and partition
# pins are shared again: the router's repairs give each such pin a tie of
# its own, so the routed database's ECO shares them once the repairs are done.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_band [expr {40 * $units}]
set tie_span [expr {120 * $units}]
set tie_memory_span [expr {60 * $units}]
set tie_blocks_only [expr {[info exists ::env(FLOW_TIE_SCOPE)] && $::env(FLOW_TIE_SCOPE) eq "blocks"}]
set tie_prefix [expr {$tie_blocks_only ? "tie_block" : "tie"}]

# Runs of up to FANOUT tied inputs {x y iterm} within SPAN, in bands of rows
# from west to east in even bands and east to west in odd ones
proc tie_groups {loads band_height span_limit fanout} {
  set ordered {}
  foreach load $loads {
    lassign $load x y iterm
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend ordered [list $band $key $x $y $iterm]
  }
  # lsort is stable, so the second sort keeps the order within a band
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set groups {}
  set group {}
  foreach load $ordered {
    lassign $load band key x y iterm
    if {[llength $group] > 0} {
      set xs [concat [lmap item $group {lindex $item 2}] $x]
      set ys [concat [lmap item $group {lindex $item 3}] $y]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $fanout || $span > $span_limit} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc tie_drives_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

foreach {kind port} {hi L_HI lo L_LO} {
  set master [[ord::get_db] findMaster sg13g2_tie$kind]
  if {$master eq "NULL"} {
    utl::error FLW 990 "tie_share: no cell sg13g2_tie$kind"
  }

  # TIED INPUTS
  set loads {}
  set memory_loads {}
  set ties {}
  set kept 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      lappend ties [list $inst NULL]
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr kept
      continue
    }
    if {$tie_blocks_only && ![tie_drives_block $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend memory_loads [list $x $y $iterm]
      } else {
        lappend loads [list $x $y $iterm]
      }
    }
    lappend ties [list $inst $net]
  }
  set before [llength $ties]
  # Ties of held cells, such as the spare cells, are shared too, so their hold
  # is lifted while their inputs change nets
  set held {}
  foreach load [concat $loads $memory_loads] {
    set inst [[lindex $load 2] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach tie $ties {
    lassign $tie inst net
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  # GROUPS
  # Memory pins stand in rows along the memory's edge, and their ties take
  # a shorter span
  set groups [concat [tie_groups $loads $tie_band $tie_span $tie_fanout] \
    [tie_groups $memory_loads $tie_band $tie_memory_span $tie_fanout]]

  # TIE CELLS
  set index 0
  foreach group $groups {
    incr index
    set xs [lmap item $group {lindex $item 2}]
    set ys [lmap item $group {lindex $item 3}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set inst [odb::dbInst_create $block $master ${tie_prefix}_${kind}_$index]
    set net [odb::dbNet_create $block ${tie_prefix}_${kind}_net_$index]
    [$inst findITerm $port] connect $net
    foreach item $group {
      [lindex $item 4] connect $net
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach inst [lsort -unique $held] {
    $inst setDoNotTouch 1
  }
  puts [format "tie_share: %d tied %s inputs, %d of them at memories, on %d tie cells (before %d), %d tie cells at ports kept" \
    [expr {[llength $loads] + [llength $memory_loads]}] $kind [llength $memory_loads] $index $before $kept]
}

# The new cells join the supply nets
global_connect
