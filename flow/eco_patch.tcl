source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set out $::env(FLOW_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  utl::error FLW 990 "eco_patch: $message"
}

# Names of the netlist as the database keeps them, with escaped brackets
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [database_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no cell $name"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "cell [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc is_fill {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Cells as they stand, fill cells left out
proc cell_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_pins {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return $nets
}

set cells_before [cell_state $block]
set nets_before [net_pins $block]
estimate_parasitics -placement
set electrical_before [electrical_count]

# READ THE PATCH
# Every record is checked and every object that it names is found before
# the database changes
set file [open $::env(FLOW_PATCH_CONES)]
set lines [split [read $file] \n]
close $file
set new_nets {}
set new_cells {}
set connects {}
set reconnects {}
set removes {}
set patch_summary [dict create]
set line_number 0
foreach line $lines {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  set keyword [lindex $fields 0]
  set count [llength $fields]
  switch -- $keyword {
    summary {
      if {$count != 3} {
        fail "line $line_number: summary needs a key and a value"
      }
      dict set patch_summary [lindex $fields 1] [lindex $fields 2]
    }
    changed - added - removed - changed_pin {
    }
    net {
      if {$count != 2} {
        fail "line $line_number: net needs a name"
      }
      lappend new_nets [lindex $fields 1]
    }
    cell {
      if {$count != 3} {
        fail "line $line_number: cell needs a name and a master"
      }
      lappend new_cells [lrange $fields 1 2]
    }
    connect - reconnect {
      set target [lrange $fields 3 end]
      set kind [lindex $target 0]
      if {!(($kind in {net port} && [llength $target] == 2) || ($kind eq "pin" && [llength $target] == 3))} {
        fail "line $line_number: cannot read target '$target'"
      }
      if {$keyword eq "connect"} {
        lappend connects [lrange $fields 1 end]
      } else {
        lappend reconnects [lrange $fields 1 end]
      }
    }
    remove {
      if {$count != 2} {
        fail "line $line_number: remove needs a cell"
      }
      lappend removes [lindex $fields 1]
    }
    default {
      fail "line $line_number: unknown record '$keyword'"
    }
  }
}
if {[llength $new_cells] == 0 && [llength $reconnects] == 0 && [llength $removes] == 0} {
  fail "the patch $::env(FLOW_PATCH_CONES) changes nothing"
}

# Existing nets that the patch reaches, found before any pin moves
set existing [dict create]
foreach record [concat $connects $reconnects] {
  lassign [lrange $record 2 end] kind first second
  if {$kind eq "pin"} {
    set net [[find_iterm [find_inst $first] $second] getNet]
    if {$net eq "NULL"} {
      fail "pin $first/$second has no net"
    }
    dict set existing [join [lrange $record 2 end]] $net
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $first]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no port $first with a net"
    }
    dict set existing [join [lrange $record 2 end]] [$bterm getNet]
  }
}
foreach name $removes {
  if {![[[find_inst $name] getMaster] isSequential]} {
    fail "$name is listed for removal but is not a register"
  }
}
foreach record $reconnects {
  find_iterm [find_inst [lindex $record 0]] [lindex $record 1]
}

# ROUTING SESSION
# Edits from here on are routed at the end of the session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# APPLY
set created_nets [dict create]
foreach name $new_nets {
  if {[$block findNet [database_name $name]] ne "NULL"} {
    fail "net $name exists already"
  }
  dict set created_nets $name [odb::dbNet_create $block [database_name $name]]
}
set created_insts {}
foreach record $new_cells {
  lassign $record name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[$block findInst [database_name $name]] ne "NULL"} {
    fail "cell $name exists already"
  }
  lappend created_insts [odb::dbInst_create $block $master [database_name $name]]
}

proc target_net {target} {
  upvar 1 created_nets created_nets existing existing
  if {[lindex $target 0] eq "net"} {
    if {![dict exists $created_nets [lindex $target 1]]} {
      fail "net [lindex $target 1] is used but not listed"
    }
    return [dict get $created_nets [lindex $target 1]]
  }
  return [dict get $existing [join $target]]
}

# The switch's nets and cells may be held dont_touch, which odb enforces on
# connections, so the hold is lifted for each connection alone
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
}

foreach record $connects {
  lassign $record name pin
  join_pin [find_iterm [find_inst $name] $pin] [target_net [lrange $record 2 end]]
}
foreach record $reconnects {
  lassign $record name pin
  join_pin [find_iterm [find_inst $name] $pin] [target_net [lrange $record 2 end]]
}
foreach inst $created_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "input [$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
puts "eco_patch: [llength $created_insts] cells and [llength $new_nets] nets created, [llength $reconnects] pins reconnected"

# SWEEP
# Cells whose outputs drive nothing go, round after round, and with them the
# removed registers. Registers, fixed cells, blocks and held cells stay.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return 0
    }
  }
  expr {$outputs > 0}
}

set to_remove [lmap name $removes {find_inst $name}]
set swept {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set listed [expr {$inst in $to_remove}]
    if {!$listed && ([$master isSequential] || [$inst isFixed] || [$master isBlock] || [$inst isDoNotTouch])} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend swept [$inst getName]
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[signal_net $net] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
foreach name $removes {
  if {[lsearch -exact $swept [database_name $name]] < 0 && [lsearch -exact $swept $name] < 0} {
    fail "removed register $name still drives logic"
  }
}
puts "eco_patch: [llength $swept] cells swept, [llength $removes] of them removed registers"

# SPARE CELLS
set cells_before_spares [dict size [cell_state $block]]
source $::env(FLOW_ROOT)/flow/spare_cells.tcl
set spares [expr {[dict size [cell_state $block]] - $cells_before_spares}]

# PLACEMENT
# New cells go into runs of fill cells near their neighbours, or near the
# clock switch where they have none that stand, and only those fill cells go
set units [$block getDbUnitsPerMicron]
set switch_box [[find_inst u_clock_switch.u_clock_or] getBBox]
set switch_x [expr {([$switch_box xMin] + [$switch_box xMax]) / 2}]
set switch_y [expr {([$switch_box yMin] + [$switch_box yMax]) / 2}]

# Where a cell would sit: the mean of its placed neighbours' pins, over nets
# of up to 20 pins, repeated so that chains of new cells settle
proc placed_neighbours {inst position} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net] || [$net getITermCount] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $position $neighbour]} {
        lassign [dict get $position $neighbour] x y
      } elseif {[$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc settle {insts anchor} {
  set position [dict create]
  foreach inst $insts {
    dict set position $inst $anchor
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set mean [placed_neighbours $inst $position]
      if {$mean ne {}} {
        dict set position $inst $mean
      }
    }
  }
  return $position
}

# Runs of touching fill cells in each row, west to east
proc free_runs {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  set runs {}
  dict for {y fills} $rows {
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x_start x_end inst
      if {[llength $run] > 0 && [lindex $run 1] == $x_start} {
        lset run 1 $x_end
        lset run 2 end+1 $inst
      } else {
        if {[llength $run] > 0} {
          lappend runs [list $y {*}$run]
        }
        set run [list $x_start $x_end [list $inst]]
      }
    }
    lappend runs [list $y {*}$run]
  }
  return $runs
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}

# Puts each cell into the nearest run of fill cells that takes it with a
# site of room either side, removes the fill cells under it and places it
# on the row's sites, in the row's orientation
proc place_in_fill {block insts position} {
  set runs [free_runs $block]
  set removed 0
  foreach inst $insts {
    lassign [dict get $position $inst] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    set index 0
    foreach run $runs {
      lassign $run row_y x_start x_end fills
      if {[dict exists $::rows_by_y $row_y]} {
        set row [dict get $::rows_by_y $row_y]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set low [expr {$x_start + $site}]
        set high [expr {$x_end - $site - $width}]
        if {$high >= $low} {
          set place [expr {min(max($x - $width / 2, $low), $high)}]
          set place [expr {$place - ($place - $origin) % $site}]
          if {$place < $low} {
            incr place $site
          }
          if {$place <= $high} {
            set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best_cost eq {} || $cost < $best_cost} {
              set best_cost $cost
              set best [list $index $place $row]
            }
          }
        }
      }
      incr index
    }
    if {$best eq {}} {
      fail "no run of fill cells takes [$inst getName]"
    }
    lassign $best index place row
    lassign [lindex $runs $index] row_y x_start x_end fills
    set kept {}
    foreach fill $fills {
      lassign [$fill getLocation] fill_x
      set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
      if {$fill_end > $place && $fill_x < $place + $width} {
        odb::dbInst_destroy $fill
        incr removed
      } else {
        lappend kept $fill
      }
    }
    # What is left of the run either side stays usable for the next cells
    set runs [lreplace $runs $index $index]
    set west {}
    set east {}
    foreach fill $kept {
      lassign [$fill getLocation] fill_x
      if {$fill_x < $place} {
        lappend west $fill
      } else {
        lappend east $fill
      }
    }
    if {[llength $west] > 0} {
      set west_end [tcl::mathfunc::max {*}[lmap fill $west {expr {[lindex [$fill getLocation] 0] + [[$fill getMaster] getWidth]}}]]
      lappend runs [list $row_y $x_start $west_end $west]
    }
    if {[llength $east] > 0} {
      set east_start [tcl::mathfunc::min {*}[lmap fill $east {lindex [$fill getLocation] 0}]]
      lappend runs [list $row_y $east_start $x_end $east]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# Runs a step with every placed cell locked but the new ones, and sets the
# others back after
proc with_locked {block script} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $script
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set moving [dict create]
foreach inst $created_insts {
  dict set moving $inst 1
}
set position [settle $created_insts [list $switch_x $switch_y]]
set fills_removed [place_in_fill $block $created_insts $position]

# ELECTRICAL REPAIR
# Limits are estimated from placement on every net, before and after the
# patch, and a repair runs only where the patch adds violations, on the new
# nets alone, with every other cell and net held
estimate_parasitics -placement
set electrical_after [electrical_count]
set repaired_insts {}
if {$electrical_after > $electrical_before} {
  puts "eco_patch: $electrical_before slew, capacitance or fanout violations estimated before the patch, $electrical_after after"
  set free_nets [dict create]
  foreach net [dict values $created_nets] {
    dict set free_nets $net 1
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[signal_net $net] && ![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set insts_before [dict create]
  foreach inst [$block getInsts] {
    dict set insts_before $inst 1
  }
  with_locked $block {
    repair_design_helper
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $insts_before $inst]} {
      lappend repaired_insts $inst
    }
  }
  set position [dict create]
  foreach inst $repaired_insts {
    dict set moving $inst 1
    set box [$inst getBBox]
    dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  incr fills_removed [place_in_fill $block $repaired_insts $position]
  estimate_parasitics -placement
  puts "eco_patch: [electrical_count] slew, capacitance or fanout violations estimated after the repair"
}
puts "eco_patch: [llength $repaired_insts] cells added by the electrical repair"

set_placement_padding -global -left 0 -right 0
with_locked $block {
  detailed_placement
}
check_placement -verbose

# Wires of the nets whose pins changed or moved are taken off for the router
set cells_placed [cell_state $block]
set nets_placed [net_pins $block]
set rerouted {}
dict for {name pins} $nets_placed {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
  }
}
dict for {name state} $cells_placed {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[signal_net [$iterm getNet]]} {
        lappend rerouted [[$iterm getNet] getName]
      }
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_patch: [llength $rerouted] nets to route"

# ROUTING
global_route -end_incremental -congestion_report_file $out.congestion.rpt

# Diodes go in on the global routes as in the flow, into fill cells beside
# their pins like the new cells
proc place_new_cells {block cells_known anchor} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_known [$inst getName]] && ![is_fill $inst]} {
      lappend added $inst
    }
  }
  set fresh [lmap inst $added {expr {[dict exists $::moving $inst] ? [continue] : $inst}}]
  if {[llength $fresh] == 0} {
    return 0
  }
  set position [dict create]
  foreach inst $fresh {
    dict set ::moving $inst 1
    set box [$inst getBBox]
    dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set removed [place_in_fill $block $fresh $position]
  with_locked $block {
    detailed_placement
  }
  check_placement -verbose
  return $removed
}

if {[check_antennas] > 0} {
  with_locked $block {
    repair_antennas -ratio_margin 30
  }
  incr fills_removed [place_new_cells $block $cells_placed [list $switch_x $switch_y]]
}

set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $out.drc.rpt -verbose 1 {*}$arguments

# Long nets routed again can break the antenna rules again: repair and
# route once more, at most twice
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  incr rounds
  set cells_routed [cell_state $block]
  with_locked $block {
    repair_antennas
  }
  incr fills_removed [place_new_cells $block $cells_routed [list $switch_x $switch_y]]
  detailed_route -output_drc $out.drc.rpt -verbose 1 {*}$arguments
}
set file [open $out.drc.rpt]
set drc [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $out.antennas.txt]

# FILL
set insts_before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set fills_placed [expr {[llength [$block getInsts]] - $insts_before_fill}]
check_placement
global_connect

# NOTHING ELSE MOVED
set cells_after [cell_state $block]
set moved {}
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
    lappend moved $name
  }
}
set swept_names [lsort $swept]
set lost {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] && [lsearch -exact -sorted $swept_names $name] < 0} {
    lappend lost $name
  }
}
set added [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]
set file [open $out.cells.txt w]
foreach name $added {
  puts $file "added $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $swept {
  puts $file "removed $name"
}
close $file

# FIGURES
# Extracted as in the flow's figures: the kit's nominal rules, with 1.12
# times the capacitance at the slow corner and 0.88 times at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_patch.spef
set file [open $::env(RESULTS_DIR)/eco_patch.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1} {
    fail "eco_patch.spef has no capacitance unit of 1 PF to scale"
  }
  set scaled [open $::env(RESULTS_DIR)/eco_patch.$corner.spef w]
  puts -nonewline $scaled $corner_text
  close $scaled
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_patch.$corner.spef
}

set summary {}
lappend summary [format "patch: %s registers changed, %s new, %s removed, %s gates from the new netlist" \
  [dict get $patch_summary registers_changed] [dict get $patch_summary registers_new] \
  [dict get $patch_summary registers_removed] [dict get $patch_summary gates_added]]
set diodes [llength [lmap name $added {expr {[lindex [dict get $cells_after $name] 0] eq "sg13g2_antennanp" ? $name : [continue]}}]]
lappend summary [format "cells: %d added (%d from the patch, %d spare, %d by the electrical repair, %d antenna diodes), %d removed (%d of them registers), %d moved or lost" \
  [llength $added] [llength $created_insts] $spares [llength $repaired_insts] $diodes [llength $swept] [llength $removes] \
  [expr {[llength $moved] + [llength $lost]}]]
lappend summary [format "fill: %d fill cells taken out, %d placed again with the prefix ECO_FILL_" $fills_removed $fills_placed]
lappend summary [format "routing: %d nets routed again, %d DRC violations, %d antenna violations, %d antenna rounds" \
  [llength $rerouted] $drc $antennas $rounds]
lappend summary [format "setup WNS %.3f ns (slow), %.3f ns (fast), TNS %.2f ns (slow); hold WNS %.3f ns (slow), %.3f ns (fast), TNS %.2f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
lappend summary [format "failing: %d setup, %d hold, %d slew, %d capacitance, %d fanout" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
set file [open $out.summary w]
puts $file [join $summary \n]
close $file
foreach line $summary {
  puts "eco_patch: $line"
}

# Timing and electrical limits are left to the ECO stage that follows
if {[llength $moved] > 0 || [llength $lost] > 0} {
  write_db $out.failed.odb
  fail "cells moved or lost: [lrange [concat $moved $lost] 0 9]"
}
if {$drc > 0 || $antennas > 0} {
  write_db $out.failed.odb
  fail "$drc DRC and $antennas antenna violations remain, see $out.drc.rpt and $out.antennas.txt"
}
write_db $out.odb
write_sdc -no_timestamp $out.sdc
