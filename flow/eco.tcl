source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set out $::env(FLOW_ECO)
set block [ord::get_db_block]

# PARASITICS
# Extracted as in the flow's figures: the kit's nominal rules, with 1.12
# times the capacitance at the slow corner and 0.88 times at the fast one
define_process_corner -ext_model_index 0 X

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.spef
  set file [open $spef.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1} {
      utl::error FLW 972 "eco: $spef.spef has no capacitance unit of 1 PF to scale"
    }
    set scaled [open $spef.$corner.spef w]
    puts -nonewline $scaled $corner_text
    close $scaled
    read_spef -corner $corner $spef.$corner.spef
  }
}

# A violation is what sign-off counts: negative setup or hold slack at
# either corner, or a slew, capacitance or fanout limit broken
proc violations {} {
  dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc figures {when found} {
  set line [format "%s: setup WNS %.3f ns (slow), %.3f ns (fast), TNS %.2f ns (slow);" $when \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::total_negative_slack -max -corner slow]]
  append line [format " hold WNS %.3f ns (slow), %.3f ns (fast), TNS %.2f ns (fast);" \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast]]
  append line [format " failing: %d setup, %d hold, %d slew, %d capacitance, %d fanout" \
    {*}[dict values $found]]
  return $line
}

proc report_violators {file} {
  report_check_types -max_delay -min_delay -violators -format end > $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc write_summary {file lines} {
  set summary [open $file w]
  puts $summary [join $lines \n]
  close $summary
  foreach line $lines {
    puts "eco: $line"
  }
}

proc violation_count {found} {
  tcl::mathop::+ {*}[dict values $found]
}

# BEFORE
extract_corners $::env(RESULTS_DIR)/eco_before
set before [violations]
report_violators $out.before.txt
set summary [list [figures before $before]]

# An unchanged database passes on as it came. The copies are written anew,
# since file copy keeps the source's time, which can fall behind the stage's key.
proc copy_file {source target} {
  set input [open $source rb]
  set output [open $target wb]
  fcopy $input $output
  close $input
  close $output
}

# The router's repairs give each tied pin of a memory or partition its own
# tie cell, and the ECO shares them again once its own repairs are done
proc single_block_ties {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $inst ? [continue] : $load}}]
      if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] eq "BLOCK"} {
        incr count
      }
    }
  }
  return $count
}
set block_ties [single_block_ties $block]
lappend summary "$block_ties tie cells drive a single pin of a memory or partition"

if {[violation_count $before] == 0 && $block_ties == 0} {
  lappend summary "no violations: the routed database passes on unchanged"
  copy_file $::env(RESULTS_DIR)/5_route.odb $out.odb
  copy_file $::env(RESULTS_DIR)/5_route.sdc $out.sdc
  write_summary $out.summary $summary
  exit
}

# HELD CELLS
# The clock network's cells and nets, macros, fixed cells and the cells that
# the level names stay as they are: each is held dont_touch for the repairs,
# and set free again before the database is written if it was free before
set held_patterns [expr {[info exists ::env(FLOW_ECO_HELD_CELLS)] ? $::env(FLOW_ECO_HELD_CELLS) : {}}]
set held_insts {}
set held_nets {}
foreach net [sta::find_all_clk_nets] {
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held_insts [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend held_insts $inst
    continue
  }
  foreach pattern $held_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend held_insts $inst
      break
    }
  }
}
set held_insts [lsort -unique $held_insts]
set newly_held_insts [lmap inst $held_insts {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
set newly_held_nets [lmap net [lsort -unique $held_nets] {expr {[$net isDoNotTouch] ? [continue] : $net}}]
foreach inst $newly_held_insts {
  $inst setDoNotTouch 1
}
foreach net $newly_held_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $held_insts] cells and [llength $held_nets] clock nets held"

# Cells and the pins of each signal net as they stand before the repairs
proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

set held_state [dict create]
foreach inst $held_insts {
  dict set held_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The repairs start from the extracted wires, with the flow's own margins
remove_fillers
lassign [layout_state $block] cells_before nets_before
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The level's hook sets the layer adjustments, and may set a hold margin for
# the global routes that the ECO does not take
set hold_margin $::env(HOLD_SLACK_MARGIN)
source_step_tcl PRE GLOBAL_ROUTE
set ::env(HOLD_SLACK_MARGIN) $hold_margin
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  repair_design_helper
}
# Timing is repaired only where it fails: a full repair with the flow's hold
# margin padded 560 scan paths of the top that met hold, for two slews
if {[dict get $before setup] + [dict get $before hold] > 0} {
  repair_timing_helper
}

# Hold buffers load the nets that they join, which can break a limit again
if {[violation_count $before] > 0} {
  repair_design_helper
}

# BLOCK TIES
if {$block_ties > 0} {
  set ::env(FLOW_TIE_SCOPE) blocks
  source [file join [file dirname [info script]] tie_share.tcl]
  set block_ties_after [single_block_ties $block]
}

# PLACEMENT
# Only new and resized cells are legalized: the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach {name state} $held_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    utl::error FLW 970 "eco: held cell $name was changed or moved"
  }
}

# Wires of the nets whose pins changed or moved are taken off for the router
lassign [layout_state $block] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend rerouted [$net getName]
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
puts "eco: [llength $changed_cells] cells new, resized or moved, $removed_cells removed, [llength $rerouted] nets to route"

# ROUTING
global_route -end_incremental -congestion_report_file $out.congestion.rpt
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $out.drc.rpt -verbose 1 {*}$arguments
set file [open $out.drc.rpt]
set drc [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $out.antennas.txt]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach inst $newly_held_insts {
  $inst setDoNotTouch 0
}
foreach net $newly_held_nets {
  $net setDoNotTouch 0
}

# AFTER
extract_corners $::env(RESULTS_DIR)/eco_after
set after [violations]
report_violators $out.after.txt
lappend summary [format "repair: %d cells new, resized or moved, %d removed, %d nets routed again" \
  [llength $changed_cells] $removed_cells [llength $rerouted]]
if {$block_ties > 0} {
  lappend summary "tie cells shared: $block_ties tie cells drove a single pin of a memory or partition before, $block_ties_after after"
}
lappend summary [format "router: %d DRC violations, %d antenna violations" $drc $antennas]
lappend summary [figures after $after]
write_summary $out.summary $summary

if {[violation_count $after] > 0 || $drc > 0 || $antennas > 0} {
  write_db $out.failed.odb
  utl::error FLW 971 "eco: violations remain, see $out.summary"
}
write_db $out.odb
write_sdc -no_timestamp $out.sdc
