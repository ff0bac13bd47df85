source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 980 "lane_clock: $message"
}

proc note {line} {
  lappend ::summary $line
  puts "lane_clock: $line"
}
set summary {}

# PARASITICS
# Extracted as in the flow's ECO stage: the kit's nominal rules, with 1.12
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
      fail "$spef.spef has no capacitance unit of 1 PF to scale"
    }
    set scaled [open $spef.$corner.spef w]
    puts -nonewline $scaled $corner_text
    close $scaled
    read_spef -corner $corner $spef.$corner.spef
  }
}
extract_corners $::env(RESULTS_DIR)/lane_clock_before

# The constraints pass on as they came. The flow's constraints leave
# test_mode free, so scan_clk shares the tree; the lane clock is judged
# alone, in mode A, at the slow corner, and with the functional modes'
# 3.5-ns pulse limit, which only this session adds.
write_sdc -no_timestamp $out.start.sdc
set_case_analysis 0 [get_ports test_mode]
set_min_pulse_width -high 3.5 [get_clocks lane_clk]
set_min_pulse_width -low 3.5 [get_clocks lane_clk]

proc pulse_slack {} {
  with_output_to_variable text {
    report_check_types -min_pulse_width -digits 4
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} [string trim $line] -> pin edge required actual slack]} {
      return $slack
    }
  }
  fail "the timer gave no pulse width: $text"
}
set pulse_start [pulse_slack]

# Hold at the fast corner is judged as sign-off judges it: the flow's
# further 0.1 ns at the RAMs' clock pins, a margin of its own repairs, is
# taken back to the specification's 0.05 ns. No change may take the worst
# hold slack below the bound, or below its start where that is lower.
set_clock_uncertainty -hold 0.05 [get_pins {*u_macro/?_CLK}]
proc hold_slack {} {
  sta::worst_slack -min -corner fast
}
set hold_start [hold_slack]
set hold_floor [expr {min($hold_start, $::env(ECO_HOLD_BOUND))}]

# Each endpoint's hold slack at the fast corner up to the repair bound
proc endpoint_holds {bound} {
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -slack_max $bound -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 4
  }
  set holds [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} [string trim $line] -> pin cell required actual slack]} {
      if {![dict exists $holds $pin] || $slack < [dict get $holds $pin]} {
        dict set holds $pin $slack
      }
    }
  }
  return $holds
}
set hold_bound [expr {$::env(ECO_HOLD_RESTORE) * 1.0}]
set holds_before [endpoint_holds $hold_bound]
set half_period [expr {[get_property [get_clocks lane_clk] period] / 2.0}]

# PARTITION VIEW
# The partition's timing view gives its registers' clock arrival behind the
# lane_clk pin, earliest and latest, against the pin's slew
proc view_table {text type transition} {
  set start [string first "timing_type : $type;" $text]
  if {$start < 0} {
    fail "the partition view has no $type arc at lane_clk"
  }
  set arc [string range $text $start end]
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(\w+\)\s*\{\s*values\("([^"]*)"\);} \
      $arc -> template rise fall]} {
    fail "the partition view's $type arc has no rise and fall tables"
  }
  set pattern [string cat {lu_table_template\(} $template {\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);}]
  if {![regexp $pattern $::view_text -> index]} {
    fail "the partition view has no slew index for template $template"
  }
  set values [expr {$transition eq "rise" ? $rise : $fall}]
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set view ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  if {[string match *dtc_antenna_slow.lib $lib]} {
    set view $lib
  }
}
if {$view eq ""} {
  fail "no slow timing view of the partition among the flow's libraries"
}
set file [open $view]
set view_text [read $file]
close $file
set pin_start [string first {pin("lane_clk")} $view_text]
set pin_end [string first "\n    pin(" $view_text [expr {$pin_start + 1}]]
if {$pin_start < 0 || $pin_end < 0} {
  fail "$view has no lane_clk pin"
}
set pin_text [string range $view_text $pin_start $pin_end]
# The view is written without the derate of the constraints, which the
# partition's cells take in flat timing
set view_derate [expr {$::env(ECO_VIEW_DERATE) * 1.0}]
set view_early [view_table $pin_text min_clock_tree_path rise]
set view_late [view_table $pin_text max_clock_tree_path rise]
set view_late_fall [view_table $pin_text max_clock_tree_path fall]

# TREE
# Each buffer, inverter and clock gate below the lane clock's drive, with the
# sinks behind it: registers, memory clock pins and partition clock pins
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

set root [$block findInst u_lane_clock_mux.u_drive]
set parents [dict create]
set sinks_of [dict create]
set sinks {}
set tree {}
set kinds [dict create]
set stack [list [list [$root getName] [output_net $root]]]
while {[llength $stack] > 0} {
  set stack [lassign $stack item]
  lassign $item parent net
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || $master eq "sg13g2_slgcp_1"} {
      dict set parents [$inst getName] $parent
      lappend tree [$inst getName]
      lappend stack [list [$inst getName] [output_net $inst]]
      # A clock gate's own clock pin has a pulse-width check too
      if {$master eq "sg13g2_slgcp_1"} {
        set pin [pin_name $iterm]
        lappend sinks $pin
        dict set parents $pin $parent
        dict set kinds $pin gate
      }
    } else {
      set pin [pin_name $iterm]
      lappend sinks $pin
      dict set parents $pin $parent
      set type [[$inst getMaster] getType]
      if {$master eq "dtc_antenna"} {
        dict set kinds $pin partition
      } elseif {[string match BLOCK* $type]} {
        dict set kinds $pin memory
      } else {
        dict set kinds $pin register
      }
    }
  }
}
foreach pin $sinks {
  set cell [dict get $parents $pin]
  while {$cell ne [$root getName]} {
    dict lappend sinks_of $cell $pin
    set cell [dict get $parents $cell]
  }
}


# MEASURE
# A register counts for the earliest and the latest arrival, a memory only
# for the latest, since memories may be clocked early, a clock gate's clock
# pin only for distortion, and a partition pin with its registers' range
# from the view. Distortion is the falling less
# the rising arrival less half the period, at a partition pin with the
# view's own signed difference added.
proc measure {} {
  set lo 1e9
  set hi -1e9
  set duty_worst 0.0
  foreach pin $::sinks {
    set object [get_pins $pin]
    set rise [get_property $object arrival_max_rise]
    set fall [get_property $object arrival_max_fall]
    set duty [expr {$fall - $rise - $::half_period}]
    set early $rise
    set late $rise
    switch [dict get $::kinds $pin] {
      memory {
        set early 1e9
      }
      gate {
        set early 1e9
        set late -1e9
      }
      partition {
        set slew [get_property $object slew_max]
        set early [expr {$rise + $::view_derate * [interpolate $::view_early $slew]}]
        set late [expr {$rise + $::view_derate * [interpolate $::view_late $slew]}]
        set duty [expr {$duty + $::view_derate * ([interpolate $::view_late_fall $slew] - [interpolate $::view_late $slew])}]
      }
    }
    dict set ::early_of $pin $early
    dict set ::late_of $pin $late
    dict set ::duty_of $pin $duty
    if {$early < $lo} {
      set lo $early
      set ::lo_pin $pin
    }
    if {$late > $hi} {
      set hi $late
      set ::hi_pin $pin
    }
    if {abs($duty) > abs($duty_worst)} {
      set duty_worst $duty
      set ::duty_pin $pin
    }
  }
  set lates [lsort -real -decreasing [dict values $::late_of]]
  set earlies [lsort -real [lmap value [dict values $::early_of] {expr {$value > 1e8 ? [continue] : $value}}]]
  set count $::env(ECO_TAIL)
  set spread [expr {([tcl::mathop::+ {*}[lrange $lates 0 $count-1]] - [tcl::mathop::+ {*}[lrange $earlies 0 $count-1]]) / $count}]
  set ::tail_pins {}
  foreach {pin value} [lsort -stride 2 -index 1 -real -decreasing [dict get [dict create {*}$::late_of]]] {
    lappend ::tail_pins late $pin
    if {[llength $::tail_pins] >= 2 * $::env(ECO_PATHS)} {
      break
    }
  }
  foreach {pin value} [lsort -stride 2 -index 1 -real [dict get [dict create {*}$::early_of]]] {
    lappend ::tail_pins early $pin
    if {[llength $::tail_pins] >= 4 * $::env(ECO_PATHS)} {
      break
    }
  }
  dict create lo $lo hi $hi skew [expr {$hi - $lo}] duty $duty_worst spread $spread
}

proc figures {state} {
  format "skew %.3f ns (%.3f to %.3f), worst distortion %+.0f ps" [dict get $state skew] \
    [dict get $state lo] [dict get $state hi] [expr {[dict get $state duty] * 1000}]
}

set start [measure]
note "before: [figures $start], latest at $hi_pin, earliest at $lo_pin, distortion at $duty_pin"
note [format "before: narrowest pulse %.4f ns over the limit, hold %.4f ns at the fast corner" $pulse_start $hold_start]

# ROWS
# Fill cells are taken out for the changes and placed again at the end. The
# rows' occupied spans, fill aside, tell where a cell can grow or stand.
remove_fillers
global_route -start_incremental

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# The span of free sites around a cell in its row, the cell's own included
proc free_span {y x0 x1 name} {
  set left -1
  set right -1
  foreach row [dict get $::rows $y] {
    lassign $row row_x0 row_x1 site
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set left $row_x0
      set right $row_x1
      break
    }
  }
  if {$left < 0} {
    return {}
  }
  foreach span [row_spans $y] {
    lassign $span other_x0 other_x1 other
    if {$other eq $name} {
      continue
    }
    if {$other_x1 <= $x0 && $other_x1 > $left} {
      set left $other_x1
    } elseif {$other_x0 >= $x1 && $other_x0 < $right} {
      set right $other_x0
    } elseif {$other_x0 < $x1 && $other_x1 > $x0} {
      return {}
    }
  }
  list $left $right $site
}

proc row_spans {y} {
  expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}
}

proc set_span {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set name [$inst getName]
  set spans [lmap span [row_spans $y] {expr {[lindex $span 2] eq $name ? [continue] : $span}}]
  lappend spans [list [$box xMin] [$box xMax] $name]
  dict set ::taken $y $spans
}

# SIZES
# A tree cell can take the next size up or down in its family. A larger
# cell keeps its origin where the free sites to its east allow it, and moves
# west by whole sites otherwise.
set family {1 2 4 8 16}
proc resized {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
    return ""
  }
  set index [expr {[lsearch $::family $size] + $step}]
  if {$index < 1 || $index >= [llength $::family]} {
    return ""
  }
  return ${base}_[lindex $::family $index]
}

# The nearest place, within the search distance, where a cell of the given
# width finds free sites, its own span included
proc find_spot {name width} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  set height [$box dy]
  set reach [expr {int($::env(ECO_MOVE_REACH) * $::units)}]
  set best ""
  set best_distance [expr {2 * $reach}]
  foreach y [dict keys $::rows] {
    set dy [expr {abs($y - [$box yMin])}]
    if {$dy > $reach} {
      continue
    }
    foreach row [dict get $::rows $y] {
      lassign $row row_x0 row_x1 site
      # Occupied spans of the row, this cell left out, in order
      set spans [lsort -integer -index 0 [lmap span [row_spans $y] \
        {expr {[lindex $span 2] eq $name || [lindex $span 1] <= $row_x0 || [lindex $span 0] >= $row_x1 ? [continue] : $span}}]]
      set free_x $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1 end]]] {
        lassign $span x0 x1
        if {$x0 - $free_x >= $width} {
          # The free run from free_x to x0: the point nearest the cell's origin
          set x [expr {min(max([$box xMin], $free_x), $x0 - $width)}]
          set x [expr {$x - ($x - $row_x0) % $site}]
          if {$x < $free_x} {
            set x [expr {$x + $site}]
          }
          if {$x + $width <= $x0} {
            set distance [expr {abs($x - [$box xMin]) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $x $y]
            }
          }
        }
        set free_x [expr {max($free_x, $x1)}]
      }
    }
  }
  if {$best_distance > $reach} {
    return ""
  }
  return $best
}

proc try_resize {name master} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set spot [find_spot $name $width]
  if {$spot eq ""} {
    return 0
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $held
  lassign $spot x y
  if {$x != [$box xMin] || $y != [$box yMin]} {
    # A cell that moves to another row takes that row's orientation
    if {$y != [$box yMin]} {
      $inst setOrient [[lindex [lmap row [$::block getRows] {expr {[[$row getBBox] yMin] == $y ? $row : [continue]}}] 0] getOrient]
    }
    $inst setLocation $x $y
  }
  return 1
}

proc restore {name state} {
  lassign $state master x y orient
  set inst [$::block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $held
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc cell_state {name} {
  set inst [$::block findInst $name]
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# BALANCE
# Each round tries the next size up for every tree cell on the way to the
# latest sink and the next size down on the way to the earliest one, and
# keeps the one change that lowers the cost most: the skew, and half the
# spread between the 50 latest and the 50 earliest sinks, which tells
# changes apart where several branches hold the extremes. A change that
# leaves a pin on either side of the cell with a slew over the bound (or
# over its own slew before, where that was higher), the narrowest pulse
# narrower than at the start, or hold under its bound is not taken.
set skew_target [expr {$::env(ECO_SKEW_TARGET) * 1.0}]
set duty_bound [expr {$::env(ECO_DUTY_BOUND) * 1.0}]
set slew_bound [expr {$::env(ECO_SLEW_BOUND) * 1.0}]
proc cost {state} {
  expr {[dict get $state skew] + 0.5 * [dict get $state spread]}
}

# No sink may end beyond the distortion bound, or further beyond it than it
# started. The clock gates' own pins may each take up to the worst gate's
# distortion at the start, so that the narrowest pulse of any clock pin
# stays as it was.
set duty_start $duty_of
set gate_start 0.0
dict for {pin duty} $duty_of {
  if {[dict get $kinds $pin] eq "gate"} {
    set gate_start [expr {max($gate_start, abs($duty))}]
  }
}
proc duty_fits {} {
  dict for {pin duty} $::duty_of {
    set allowed [expr {[dict get $::kinds $pin] eq "gate" ? $::gate_start : abs([dict get $::duty_start $pin])}]
    if {abs($duty) > max($::duty_bound, $allowed)} {
      return 0
    }
  }
  return 1
}

# The slews at every load of the nets on both sides of a cell, which a
# change of its size moves
proc cell_slews {name} {
  set slews [dict create]
  foreach iterm [[$::block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [get_pins -quiet [pin_name $load]]
      if {[llength $pin] && [$load isInputSignal]} {
        dict set slews [pin_name $load] [get_property $pin slew_max]
      }
    }
  }
  return $slews
}

# No pin may end over the bound, or over its slew before the change
proc slew_fits {name before} {
  dict for {pin slew} [cell_slews $name] {
    set allowed [expr {[dict exists $before $pin] ? max($::slew_bound, [dict get $before $pin]) : $::slew_bound}]
    if {$slew > $allowed + 0.0005} {
      return 0
    }
  }
  return 1
}

proc path_cells {pin} {
  set cells {}
  set cell [dict get $::parents $pin]
  while {$cell ne [$::root getName]} {
    if {[string match sg13g2_slgcp_* [[[$::block findInst $cell] getMaster] getName]] == 0} {
      lappend cells $cell
    }
    set cell [dict get $::parents $cell]
  }
  return $cells
}

set original [dict create]
set state $start
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  if {[dict get $state skew] <= $skew_target} {
    break
  }
  set trials {}
  foreach {side pin} $tail_pins {
    set path [path_cells $pin]
    foreach cell $path {
      lappend trials [list $cell [expr {$side eq "late" ? 1 : -1}]]
    }
  }
  set best ""
  set best_cost [expr {[cost $state] - $::env(ECO_MIN_GAIN)}]
  foreach trial [lsort -unique $trials] {
    lassign $trial cell step
    set before [cell_state $cell]
    set slews_before [cell_slews $cell]
    set master [resized [lindex $before 0] $step]
    if {$master eq "" || ![try_resize $cell $master]} {
      continue
    }
    set trial_state [measure]
    if {[cost $trial_state] < $best_cost && [duty_fits] && [slew_fits $cell $slews_before] && [pulse_slack] >= $pulse_start
        && [hold_slack] >= $hold_floor} {
      set best_cost [cost $trial_state]
      set best [list $cell $master]
    }
    restore $cell $before
  }
  set state [measure]
  if {$best eq ""} {
    note "round $round: no change on the way to $hi_pin or $lo_pin lowers the cost"
    break
  }
  lassign $best cells masters
  set changes {}
  foreach cell $cells master $masters {
    if {![dict exists $original $cell]} {
      dict set original $cell [cell_state $cell]
    }
    set from [lindex [cell_state $cell] 0]
    set old_y [lindex [cell_state $cell] 2]
    try_resize $cell $master
    dict set taken $old_y [lmap span [row_spans $old_y] {expr {[lindex $span 2] eq $cell ? [continue] : $span}}]
    set_span [$block findInst $cell]
    lappend changes "$cell $from to $master"
  }
  set state [measure]
  note [format "round %d: %s, %s" $round [join $changes ", "] [figures $state]]
}
note "after balance: [figures $state]"

# PIN NETS
# The switch's own registers of each side hang on the sample-clock pin's net
# through buffers. The b side's buffers take the mirror images of the a
# side's places about the gates' common edge, so that both pin nets carry
# the same load and both gates see the same slew, and the a side, which
# sets the narrowest pulse of the tree, stays as it is. Where a mirror image
# is taken, both buffers of the pair move to the nearest free pair of
# mirrored places instead.
proc mirrored {orient} {
  dict get {R0 MY MX R180 MY R0 R180 MX} $orient
}

set gate_a [$block findInst u_clock_switch.u_gate_a]
set gate_b [$block findInst u_clock_switch.u_gate_b]
set axis [[$gate_a getBBox] xMax]
if {[[$gate_b getBBox] xMin] != $axis} {
  fail "the switch's gates do not meet at one edge"
}
set pin_buffers [dict create]
foreach side {a b} {
  set list {}
  foreach iterm [[$block findNet clk_$side] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne [set gate_$side]} {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        fail "clk_$side drives [$inst getName], which is no buffer"
      }
      lappend list [$inst getName]
    }
  }
  dict set pin_buffers $side [lsort $list]
}
if {[llength [dict get $pin_buffers a]] != [llength [dict get $pin_buffers b]]} {
  fail "the pins drive [llength [dict get $pin_buffers a]] and [llength [dict get $pin_buffers b]] buffers"
}

proc spot_free {y x0 x1 skip} {
  set inside 0
  foreach row [expr {[dict exists $::rows $y] ? [dict get $::rows $y] : {}}] {
    lassign $row row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [row_spans $y] {
    lassign $span other_x0 other_x1 other
    if {$other ni $skip && $other_x0 < $x1 && $other_x1 > $x0} {
      return 0
    }
  }
  return 1
}

# Buffers not yet placed do not block a place
set waiting [concat [dict get $pin_buffers a] [dict get $pin_buffers b]]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set pin_y [[$block getDieArea] yMin]
set reach [expr {$::env(ECO_PIN_REACH) * $units}]
foreach name_a [dict get $pin_buffers a] name_b [dict get $pin_buffers b] {
  set inst_a [$block findInst $name_a]
  set inst_b [$block findInst $name_b]
  set width [[$inst_a getMaster] getWidth]
  if {[[$inst_b getMaster] getWidth] != $width} {
    fail "$name_a and $name_b differ in width"
  }
  # The b buffer takes the mirror image of the a buffer's place where that
  # is free, so that the a side stays as it is
  lassign [$inst_a getLocation] a_x a_y
  set mirror_x [expr {2 * $axis - $a_x - $width}]
  set best ""
  set best_distance 1e12
  set site [lindex [dict get $rows $a_y] 0 2]
  set near [expr {int($::env(ECO_MIRROR_REACH) * $units)}]
  foreach y [lsort -integer [dict keys $rows]] {
    if {abs($y - $a_y) > $near} {
      continue
    }
    for {set dx 0} {$dx <= $near} {incr dx $site} {
      foreach x [list [expr {$mirror_x + $dx}] [expr {$mirror_x - $dx}]] {
        set distance [expr {$dx + abs($y - $a_y)}]
        if {$distance < $best_distance && [spot_free $y $x [expr {$x + $width}] $waiting]} {
          set best [list $a_x $x $y]
          set best_distance $distance
        }
      }
    }
  }
  set a_stays [expr {$best ne ""}]
  foreach y [expr {$best eq "" ? [lsort -integer [dict keys $rows]] : {}}] {
    if {$y - $pin_y > $reach || $y - $pin_y > $best_distance} {
      continue
    }
    set site [lindex [dict get $rows $y] 0 2]
    for {set x [expr {$axis - $width}]} {$x > $axis - $reach} {incr x -$site} {
      set mirror_x [expr {2 * $axis - $x - $width}]
      set distance [expr {($y - $pin_y) + ($axis - $x - $width)}]
      if {$distance >= $best_distance} {
        break
      }
      if {[spot_free $y $x [expr {$x + $width}] $waiting] && [spot_free $y $mirror_x [expr {$mirror_x + $width}] $waiting]} {
        set best [list $x $mirror_x $y]
        set best_distance $distance
        break
      }
    }
  }
  if {$best eq ""} {
    fail "no mirrored places for $name_a and $name_b within $::env(ECO_PIN_REACH) um of the pins"
  }
  lassign $best x mirror_x y
  set waiting [lmap name $waiting {expr {$name in [list $name_a $name_b] ? [continue] : $name}}]
  if {$a_stays} {
    set movers [list $inst_b]
    set places [list $mirror_x]
    set ys [list $y]
    set orients [list [mirrored [dict get $row_orient $y]]]
  } else {
    set movers [list $inst_a $inst_b]
    set places [list $x $mirror_x]
    set ys [list $y $y]
    set orients [list [dict get $row_orient $y] [mirrored [dict get $row_orient $y]]]
  }
  foreach inst $movers place $places y $ys orient $orients {
    set name [$inst getName]
    if {![dict exists $original $name]} {
      dict set original $name [cell_state $name]
    }
    set old_y [lindex [cell_state $name] 2]
    $inst setOrient $orient
    $inst setLocation $place $y
    dict set taken $old_y [lmap span [row_spans $old_y] {expr {[lindex $span 2] eq $name ? [continue] : $span}}]
    set_span $inst
  }
  note [format "pin nets: %s %s at %.2f um, %s at %.2f um %.2f um above the pins, %.2f um from the mirror image" \
    $name_a [expr {$a_stays ? "stays" : "moves"}] [expr {double($x) / $units}] $name_b [expr {double($mirror_x) / $units}] \
    [expr {double($y - $pin_y) / $units}] [expr {$a_stays ? double($best_distance) / $units : 0.0}]]
}
if {[info exists ::env(ECO_MEASURE_ONLY)]} {
  exit
}

# ROUTING
# The nets of every cell that changed size or place lose their wires and
# are routed again, the rest keep theirs
set changed {}
dict for {name state} $original {
  if {[cell_state $name] ne $state} {
    lappend changed $name
  }
}
set rerouted {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend rerouted [$net getName]
    }
  }
}
set rerouted [lsort -unique $rerouted]
check_placement -verbose
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $out.cells.txt w]
puts $report "# cell, master before and after, origin before and after (um)"
foreach name $changed {
  lassign [dict get $original $name] master x y
  lassign [cell_state $name] new_master new_x new_y
  puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" $name $master $new_master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($new_x) / $units}] [expr {double($new_y) / $units}]]
}
close $report
note "[llength $changed] tree cells resized or moved, [llength $rerouted] nets to route"

unset_case_analysis [get_ports test_mode]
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

# MODE MATCHING
# The two sides meet at the switch's output gate, whose B input is slower
# than its A input. With the pin nets routed, each side's arrival at the
# gate's input and the gate's delay from each input decide which side takes
# A; the sides share every stage after the gate.
extract_corners $::env(RESULTS_DIR)/lane_clock_routed
set_case_analysis 0 [get_ports test_mode]
set output_gate [$block findInst u_clock_switch.u_clock_or]

proc late_arrival {pin clock edge transition} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 5 [get_pins $pin]
  }
  set pattern [string cat {\(} $clock " \\$edge" {\) r (\S+):(\S+) f (\S+):(\S+)}]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    fail "no arrival of $clock at $pin: $text"
  }
  set value [expr {$transition eq "r" ? $rise_late : $fall_late}]
  if {$value eq "---"} {
    fail "no [expr {$transition eq {r} ? {rising} : {falling}}] arrival of $clock at $pin"
  }
  return $value
}

# The side of clk_a drives lane_clk, whose rise at the gate's output less
# the fall at the input that clk_a reaches is the gate's delay from that input
proc side_inputs {} {
  unset_case_analysis [get_pins u_clock_switch.u_gate_b/GCLK]
  set a_pin [expr {[[[$::output_gate findITerm A] getNet] getName] eq [[[[$::block findInst u_clock_switch.u_invert_a] findITerm Y] getNet] getName] ? "A" : "B"}]
  set b_pin [expr {$a_pin eq "A" ? "B" : "A"}]
  set a_in [late_arrival u_clock_switch.u_clock_or/$a_pin clk_a ^ f]
  set b_in [late_arrival u_clock_switch.u_clock_or/$b_pin clk_b ^ f]
  set_case_analysis 0 [get_pins u_clock_switch.u_gate_b/GCLK]
  set delay [expr {[late_arrival u_clock_switch.u_clock_or/Y lane_clk ^ r] - $a_in}]
  list $a_pin $a_in $b_in $delay
}

set held [list $output_gate [$output_gate isDoNotTouch]]
foreach pin {A B} {
  set net [[$output_gate findITerm $pin] getNet]
  lappend held $net [$net isDoNotTouch]
}
proc swap_inputs {} {
  foreach {object state} $::held {
    $object setDoNotTouch 0
  }
  set pin_a [$::output_gate findITerm A]
  set pin_b [$::output_gate findITerm B]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  foreach {object state} $::held {
    $object setDoNotTouch $state
  }
}

lassign [side_inputs] a_pin a_in b_in delay_a_side
swap_inputs
lassign [side_inputs] swapped_a_pin swapped_a_in swapped_b_in delay_swapped
swap_inputs
# The b side meets the input that side a leaves, with that input's delay
set matched [expr {abs(($b_in + $delay_swapped) - ($a_in + $delay_a_side))}]
set swapped [expr {abs(($b_in + $delay_a_side) - ($a_in + $delay_swapped))}]
set pin_swaps {}
if {$swapped < $matched} {
  global_route -start_incremental
  swap_inputs
  foreach pin {A B} {
    set wire [[[$output_gate findITerm $pin] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out.swap_drc.rpt -verbose 1 {*}$arguments
  set file [open $out.swap_drc.rpt]
  incr drc [regexp -all -line {^violation type:} [read $file]]
  close $file
  set antennas [check_antennas -report_file $out.antennas.txt]
  lappend pin_swaps u_clock_switch.u_clock_or
  note [format "mode matching: clk_a's side moves to input %s of the output gate, %.0f ps to %.0f ps by the estimate" \
    [expr {$a_pin eq "A" ? "B" : "A"}] [expr {$matched * 1000}] [expr {$swapped * 1000}]]
} else {
  note [format "mode matching: %.0f ps by the estimate, %.0f ps with the output gate's inputs swapped" \
    [expr {$matched * 1000}] [expr {$swapped * 1000}]]
}
unset_case_analysis [get_ports test_mode]

# HOLD
# The flow's extraction reads the fast corner's clock branches lighter than
# sign-off's, by up to 0.07 ns of hold between the top's gated branches, so
# where the changes took hold slack from an endpoint, a delay cell in front
# of it gives the slack back up to the repair bound: the first cell of the
# list that does so without taking setup at the slow corner below its own
# bound, or the last one. Only the new cells are placed, into the sites that
# fill left free, and their nets are routed.
set_case_analysis 0 [get_ports test_mode]
set holds_after [endpoint_holds $hold_bound]
set short {}
dict for {pin slack} $holds_after {
  set target [expr {[dict exists $holds_before $pin] ? min([dict get $holds_before $pin], $hold_bound) : $hold_bound}]
  if {$slack < $target - 0.002} {
    lappend short [list $pin $slack $target]
  }
}

proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

set delay_cells $::env(ECO_HOLD_CELLS)
set setup_bound [expr {$::env(ECO_HOLD_SETUP) * 1.0}]
set hold_cells {}
if {[llength $short] > 0} {
  global_route -start_incremental
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set index 0
  foreach item $short {
    lassign $item pin slack target
    set setup_floor [expr {min([pin_slack $pin max slow], $setup_bound)}]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
    # The command may number the names that it is given, so the new cell is
    # found as the driver of the endpoint's net
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "no single driver in front of $pin after the delay cell went in"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $cells_before $name]} {
      fail "no new delay cell in front of $pin"
    }
    foreach cell $delay_cells {
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell $name $cell
      }
      set hold_now [pin_slack $pin min fast]
      if {$hold_now >= $target - 0.002 || [pin_slack $pin max slow] < $setup_floor} {
        break
      }
    }
    if {[pin_slack $pin max slow] < $setup_floor} {
      set index_cell [expr {[lsearch $delay_cells [[$inst getMaster] getName]] - 1}]
      if {$index_cell >= 0} {
        replace_cell $name [lindex $delay_cells $index_cell]
      }
    }
    lappend hold_cells $name
    puts [format "lane_clock: hold at %s %.4f ns, bound %.4f ns, %s %s gives %.4f ns" $pin $slack $target $name \
      [[$inst getMaster] getName] [pin_slack $pin min fast]]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set hold_nets {}
  foreach name $hold_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend hold_nets $net
      }
    }
  }
  foreach net [lsort -unique $hold_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out.hold_drc.rpt -verbose 1 {*}$arguments
  set file [open $out.hold_drc.rpt]
  incr drc [regexp -all -line {^violation type:} [read $file]]
  close $file
  set antennas [check_antennas -report_file $out.antennas.txt]
  set report [open $out.cells.txt a]
  foreach name $hold_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%s added %s at %.2f %.2f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $report
}
note [format "hold: %d endpoints below their start or %.3f ns after the changes, %d delay cells added" \
  [llength $short] $hold_bound [llength $hold_cells]]
unset_case_analysis [get_ports test_mode]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {[llength $pin_swaps]} {
  set report [open $out.cells.txt a]
  puts $report "u_clock_switch.u_clock_or inputs A and B swapped"
  close $report
}

# AFTER
# The check of the flow's ECO stage: no negative setup or hold slack at
# either corner and no slew, capacitance or fanout limit broken
extract_corners $::env(RESULTS_DIR)/lane_clock_after
set_clock_uncertainty -hold 0.1 [get_pins {*u_macro/?_CLK}]
set violations [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
report_check_types -max_delay -min_delay -violators -format end > $out.violations.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.violations.txt
note [format "router: %d DRC violations, %d antenna violations" $drc $antennas]
note [format "timing: setup WNS %.3f ns (slow), %.3f ns (fast); hold WNS %.3f ns (slow), %.3f ns (fast); failing: %d setup, %d hold, %d slew, %d capacitance, %d fanout" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] {*}[dict values $violations]]
# The ECO's own figures after routing must hold the release's targets:
# skew and mode matching by their limits, the narrowest pulse no narrower
# than at the start
set_case_analysis 0 [get_ports test_mode]
set_clock_uncertainty -hold 0.05 [get_pins {*u_macro/?_CLK}]
set final [measure]
set pulse_final [pulse_slack]
lassign [side_inputs] a_pin a_in b_in delay_a_side
swap_inputs
lassign [side_inputs] swapped_a_pin swapped_a_in swapped_b_in delay_swapped
swap_inputs
set matched_final [expr {abs(($b_in + $delay_swapped) - ($a_in + $delay_a_side))}]
note "after routing: [figures $final]"
note [format "after routing: narrowest pulse %.4f ns over the limit, hold %.4f ns at the fast corner, mode matching %.0f ps by the estimate" \
  $pulse_final [hold_slack] [expr {$matched_final * 1000}]]
unset_case_analysis [get_ports test_mode]
set misses {}
if {[dict get $final skew] > $::env(ECO_SKEW_LIMIT)} {
  lappend misses [format "skew %.3f ns over %.3f ns" [dict get $final skew] $::env(ECO_SKEW_LIMIT)]
}
if {$matched_final > $::env(ECO_MATCHING_LIMIT)} {
  lappend misses [format "mode matching %.0f ps over %.0f ps" [expr {$matched_final * 1000}] [expr {$::env(ECO_MATCHING_LIMIT) * 1000}]]
}
if {$pulse_final < $pulse_start} {
  lappend misses [format "narrowest pulse %.4f ns, narrower than %.4f ns at the start" $pulse_final $pulse_start]
}
foreach miss $misses {
  note "after routing: $miss"
}

set summary_file [open $out.summary w]
puts $summary_file [join $summary \n]
close $summary_file
if {[tcl::mathop::+ {*}[dict values $violations]] > 0 || $drc > 0 || $antennas > 0 || [llength $misses] > 0} {
  write_db $out.failed.odb
  fail "violations remain, see $out.summary"
}
write_db $out.odb
file rename -force $out.start.sdc $out.sdc
