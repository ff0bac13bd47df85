# LANE CLOCK FIGURES
# Shared by the duty-cycle swaps and the balance after the tree is built.
# The lane clock is timed alone (test_mode held low, since the flow's
# constraints leave it free and scan_clk shares the tree), at the slow
# corner, by the placement's estimate of the wires.

proc figures_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc figures_pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc figures_is_partition {master} {
  expr {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]}
}

# PARTITION VIEW
# The partition's slow timing view gives the clock-tree delays behind its
# lane_clk pin, rising and falling, against the pin's slew. The view leaves
# out the constraints' 5% late derate, which the partition's cells take in
# flat timing, so its delays are scaled by it.
proc figures_view_table {pin_text type transition} {
  set start [string first "timing_type : $type;" $pin_text]
  if {$start < 0} {
    utl::error FLW 970 "clock figures: the partition view has no $type arc at lane_clk"
  }
  set arc [string range $pin_text $start end]
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(\w+\)\s*\{\s*values\("([^"]*)"\);} \
      $arc -> template rise fall]} {
    utl::error FLW 971 "clock figures: the partition view's $type arc has no rise and fall tables"
  }
  set pattern [string cat {lu_table_template\(} $template {\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);}]
  if {![regexp $pattern $::figures_view_text -> index]} {
    utl::error FLW 972 "clock figures: the partition view has no slew index for template $template"
  }
  set values [expr {$transition eq "rise" ? $rise : $fall}]
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc figures_interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc figures_read_view {} {
  set partition ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[figures_is_partition [$inst getMaster]]} {
      set partition [[$inst getMaster] getName]
    }
  }
  set view ""
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $lib] eq "${partition}_slow.lib"} {
      set view $lib
    }
  }
  if {$view eq ""} {
    utl::error FLW 973 "clock figures: no slow timing view of $partition among the flow's libraries"
  }
  set file [open $view]
  set ::figures_view_text [read $file]
  close $file
  set pin_start [string first {pin("lane_clk")} $::figures_view_text]
  set pin_end [string first "\n    pin(" $::figures_view_text [expr {$pin_start + 1}]]
  if {$pin_start < 0 || $pin_end < 0} {
    utl::error FLW 974 "clock figures: $view has no lane_clk pin"
  }
  set pin_text [string range $::figures_view_text $pin_start $pin_end]
  set ::figures_view_early [figures_view_table $pin_text min_clock_tree_path rise]
  set ::figures_view_late [figures_view_table $pin_text max_clock_tree_path rise]
  set ::figures_view_late_fall [figures_view_table $pin_text max_clock_tree_path fall]
}

# TREE
# Each buffer, inverter and clock gate below the lane clock's drive, with
# the sinks behind it: registers, memory clock pins, clock gates' own clock
# pins and partition lane_clk pins
proc figures_walk_tree {} {
  set block [ord::get_db_block]
  set ::figures_root [$block findInst u_lane_clock_mux.u_drive]
  set root_name [$::figures_root getName]
  set ::figures_parents [dict create]
  set ::figures_sinks_of [dict create]
  set ::figures_sinks {}
  set ::figures_tree {}
  set ::figures_kinds [dict create]
  set stack [list [list $root_name [figures_output $::figures_root]]]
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
        dict set ::figures_parents [$inst getName] $parent
        lappend ::figures_tree [$inst getName]
        lappend stack [list [$inst getName] [figures_output $inst]]
        if {$master eq "sg13g2_slgcp_1"} {
          set pin [figures_pin_name $iterm]
          lappend ::figures_sinks $pin
          dict set ::figures_parents $pin $parent
          dict set ::figures_kinds $pin gate
        }
      } else {
        set pin [figures_pin_name $iterm]
        lappend ::figures_sinks $pin
        dict set ::figures_parents $pin $parent
        if {[figures_is_partition [$inst getMaster]]} {
          dict set ::figures_kinds $pin partition
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
          dict set ::figures_kinds $pin memory
        } else {
          dict set ::figures_kinds $pin register
        }
      }
    }
  }
  foreach pin $::figures_sinks {
    set cell [dict get $::figures_parents $pin]
    while {$cell ne $root_name} {
      dict lappend ::figures_sinks_of $cell $pin
      set cell [dict get $::figures_parents $cell]
    }
  }
}

# The tree cells on the way from the drive to a sink, nearest the sink first
proc figures_path {pin} {
  set cells {}
  set cell [dict get $::figures_parents $pin]
  while {$cell ne [$::figures_root getName]} {
    lappend cells $cell
    set cell [dict get $::figures_parents $cell]
  }
  return $cells
}

# MEASURE
# A register or a memory clock pin counts for the earliest and the latest
# arrival, as the skew limit counts every sink, a clock gate's clock pin
# only for distortion, and a partition pin for its registers' range by the
# view. Distortion is the falling less the rising arrival less half the
# period; at a partition pin the view's own signed difference, falling less
# rising, is added.
proc figures_duty {pin} {
  set object [get_pins $pin]
  set rise [get_property $object arrival_max_rise]
  set fall [get_property $object arrival_max_fall]
  set duty [expr {$fall - $rise - $::figures_half_period}]
  if {[dict get $::figures_kinds $pin] eq "partition"} {
    set slew [get_property $object slew_max]
    set duty [expr {$duty + $::figures_view_derate * ([figures_interpolate $::figures_view_late_fall $slew] \
      - [figures_interpolate $::figures_view_late $slew])}]
  }
  return $duty
}

proc figures_measure {} {
  set lo 1e9
  set hi -1e9
  set duty_worst 0.0
  set ::figures_early_of [dict create]
  set ::figures_late_of [dict create]
  set ::figures_duty_of [dict create]
  foreach pin $::figures_sinks {
    set object [get_pins $pin]
    set rise [get_property $object arrival_max_rise]
    set early $rise
    set late $rise
    switch [dict get $::figures_kinds $pin] {
      gate {
        set early 1e9
        set late -1e9
      }
      partition {
        set slew [get_property $object slew_max]
        set early [expr {$rise + $::figures_view_derate * [figures_interpolate $::figures_view_early $slew]}]
        set late [expr {$rise + $::figures_view_derate * [figures_interpolate $::figures_view_late $slew]}]
      }
    }
    set duty [figures_duty $pin]
    dict set ::figures_early_of $pin $early
    dict set ::figures_late_of $pin $late
    dict set ::figures_duty_of $pin $duty
    if {$early < $lo} {
      set lo $early
      set ::figures_lo_pin $pin
    }
    if {$late > $hi} {
      set hi $late
      set ::figures_hi_pin $pin
    }
    if {abs($duty) > abs($duty_worst)} {
      set duty_worst $duty
      set ::figures_duty_pin $pin
    }
  }
  set count $::figures_tail
  set lates [lsort -real -decreasing [dict values $::figures_late_of]]
  set earlies [lsort -real [lmap value [dict values $::figures_early_of] {expr {$value > 1e8 ? [continue] : $value}}]]
  set spread [expr {([tcl::mathop::+ {*}[lrange $lates 0 $count-1]] - [tcl::mathop::+ {*}[lrange $earlies 0 $count-1]]) / $count}]
  dict create lo $lo hi $hi skew [expr {$hi - $lo}] duty $duty_worst spread $spread
}

proc figures_text {state} {
  format "skew %.3f ns (%.3f to %.3f), worst distortion %+.0f ps at %s" [dict get $state skew] \
    [dict get $state lo] [dict get $state hi] [expr {[dict get $state duty] * 1000}] $::figures_duty_pin
}

# SESSION
proc figures_start {} {
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::figures_half_period [expr {[get_property [get_clocks lane_clk] period] / 2.0}]
  set ::figures_view_derate [expr {$::env(FLOW_CLOCK_VIEW_DERATE) * 1.0}]
  set ::figures_tail $::env(FLOW_CLOCK_TAIL)
  figures_read_view
  figures_walk_tree
}

proc figures_end {} {
  unset_case_analysis [get_ports test_mode]
}
