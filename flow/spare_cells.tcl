# SPARE CELLS
# Groups of spare gates for the next fix, beside the logic that a later ECO
# is most likely to touch. In the flow they go in ahead of detailed
# placement, at their group's place, and the placer legalizes them. On a
# filled layout each group takes only sites that fill cells hold, nearest its
# place first, so that no placed cell moves. Inputs are tied, outputs stay
# open, and every spare is held dont_touch, so that the repairs leave them
# alone and a later fix can take them by metal only.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "spare_cells: no cell $name"
  }
  return $master
}

# Centre of the cells whose names start with a prefix, in database units
proc cells_centre {block prefix} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 981 "spare_cells: no cell named $prefix*"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# PLACES
# The switch's group stands by its gates, the bridge's by the register
# port's lane side, two groups in the estimator's band and one at the
# south-west corner of the keep-out, where the band's east end meets the
# channelizer registers.
set switch_gate [$block findInst u_clock_switch.u_gate_a]
if {$switch_gate eq "NULL"} {
  utl::error FLW 982 "spare_cells: no clock gate u_clock_switch.u_gate_a"
}
set switch_box [$switch_gate getBBox]
set keep_out NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set keep_out $box
  }
}
if {$keep_out eq "NULL"} {
  utl::error FLW 983 "spare_cells: no keep-out blockage at the north-east corner"
}
lassign [cells_centre $block u_reg_port.u_bridge_lane.] bridge_x bridge_y
lassign [cells_centre $block u_estimator.] estimator_x estimator_y
set estimator_offset [expr {200 * $units}]

set places [list \
  switch [list [$switch_box xMax] [$switch_box yMax]] \
  bridge [list $bridge_x $bridge_y] \
  estimator_west [list [expr {$estimator_x - $estimator_offset}] $estimator_y] \
  estimator_east [list [expr {$estimator_x + $estimator_offset}] $estimator_y] \
  keep_out [list [expr {[$keep_out xMin] - 20 * $units}] [expr {[$keep_out yMin] - 20 * $units}]]]

# MIX
# Each group can rebuild a small state machine or a changed enable: a few
# inverters, buffers, NAND2, NOR2 and XOR2 gates, two muxes and two flops. The
# switch's group has four flops, since a change of its sequence adds
# registers, as the change of release 1.1 did.
set common_mix {sg13g2_inv_2 4 sg13g2_buf_2 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_dfrbpq_1 2}
set mixes [dict create \
  switch {sg13g2_inv_2 4 sg13g2_buf_2 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_dfrbpq_1 4} \
  bridge $common_mix estimator_west $common_mix estimator_east $common_mix keep_out $common_mix]

# FREE SITES
# Fill cells by row, then the runs of abutting ones in the rows near a place, nearest first
set ::spare_fills [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend ::spare_fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc fill_runs {block x y reach} {
  set runs {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) > $reach || ![dict exists $::spare_fills [$row_box yMin]]} {
      continue
    }
    set fills {}
    foreach fill [dict get $::spare_fills [$row_box yMin]] {
      if {abs([lindex $fill 0] - $x) < $reach && [lindex $fill 0] >= [$row_box xMin] && [lindex $fill 1] <= [$row_box xMax]} {
        lappend fills $fill
      }
    }
    set fills [lsort -integer -index 0 $fills]
    set run {}
    foreach fill $fills {
      lassign $fill fill_min fill_max inst
      if {[llength $run] > 0 && [lindex $run 1] == $fill_min} {
        lset run 1 $fill_max
        lset run 2 end+1 $inst
      } else {
        if {[llength $run] > 0} {
          lappend runs [list {*}$run $row]
        }
        set run [list $fill_min $fill_max [list $inst]]
      }
    }
    if {[llength $run] > 0} {
      lappend runs [list {*}$run $row]
    }
  }
  set scored {}
  foreach run $runs {
    lassign $run run_min run_max fills row
    set row_box [$row getBBox]
    set distance [expr {abs(($run_min + $run_max) / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    lappend scored [list $distance {*}$run]
  }
  lmap run [lsort -integer -index 0 $scored] {lrange $run 1 end}
}

# TIES
# A tie cell drives at most eight inputs, the kit's fanout limit
proc tie_net {block group kind count_name} {
  upvar $count_name count
  upvar ::spare_ties ties
  if {![dict exists $ties $group,$kind] || [dict get $ties $group,$kind,load] >= 8} {
    set index [incr count]
    set cell [odb::dbInst_create $block [spare_master sg13g2_tie$kind] spare_${group}_tie${kind}_$index]
    set net [odb::dbNet_create $block spare_${group}_tied_${kind}_$index]
    [$cell findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    dict set ties $group,$kind $net
    dict set ties $group,$kind,load 0
    lappend ::spare_cells $cell
  }
  dict incr ties $group,$kind,load
  dict get $ties $group,$kind
}

# GROUPS
set ::spare_cells {}
set ::spare_ties [dict create]
set tie_count 0
foreach {group place} $places {
  set cells {}
  dict for {master_name count} [dict get $mixes $group] {
    for {set index 1} {$index <= $count} {incr index} {
      set name [regsub {^sg13g2_} $master_name {}]
      set cell [odb::dbInst_create $block [spare_master $master_name] spare_${group}_${name}_$index]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set kind [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "hi" : "lo"}]
        $iterm connect [tie_net $block $group $kind tie_count]
      }
      lappend cells $cell
      lappend ::spare_cells $cell
    }
  }
  foreach cell $::spare_cells {
    if {[string match spare_${group}_tie* [$cell getName]]} {
      lappend cells $cell
    }
  }

  # Ahead of detailed placement, every cell of the group starts at its place
  lassign $place x y
  if {[dict size $::spare_fills] == 0} {
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    puts [format "spare_cells: group %s of %d cells at %.1f %.1f um, to be legalized" $group [llength $cells] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    continue
  }

  # Widest first, each into the nearest run that still has room
  set cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
  set runs [fill_runs $block $x $y [expr {150 * $units}]]
  set cursors [lmap run $runs {lindex $run 0}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set placed 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
      lassign [lindex $runs $index] run_min run_max fills row
      set start [lindex $cursors $index]
      if {$start + $width > $run_max} {
        continue
      }
      $cell setOrient [$row getOrient]
      $cell setLocation $start [[$row getBBox] yMin]
      $cell setPlacementStatus FIRM
      lset cursors $index [expr {$start + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      utl::error FLW 984 "spare_cells: no free sites for [$cell getName] near group $group"
    }
  }

  # The fill under the group's cells goes, and the flow fills the rest of each run again
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] run_min run_max fills row
    set used [lindex $cursors $index]
    if {$used == $run_min} {
      continue
    }
    set row_y [[$row getBBox] yMin]
    set kept {}
    foreach fill [dict get $::spare_fills $row_y] {
      lassign $fill fill_min fill_max inst
      if {[lsearch -exact $fills $inst] >= 0 && $fill_min < $used} {
        odb::dbInst_destroy $inst
      } else {
        lappend kept $fill
      }
    }
    dict set ::spare_fills $row_y $kept
  }
  puts [format "spare_cells: group %s of %d cells near %.1f %.1f um" $group [llength $cells] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

foreach cell $::spare_cells {
  $cell setDoNotTouch 1
}
global_connect
puts "spare_cells: [llength $::spare_cells] cells"
