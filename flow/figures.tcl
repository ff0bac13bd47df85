source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_FIGURES_ODB) $::env(FLOW_FIGURES_SDC)
set out $::env(FLOW_FIGURES)
set_propagated_clock [all_clocks]

# PARASITICS
# Routed layouts are extracted. The kit's rules are nominal, and its other
# rule sets spread 12% either way, so the slow corner takes 1.12 times the
# extracted capacitance and the fast one 0.88 times.
switch $::env(FLOW_FIGURES_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out.spef
    set spef [open $out.spef]
    set text [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set scaled [open $out.$corner.spef w]
      puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
      close $scaled
      read_spef -corner $corner $out.$corner.spef
    }
    unset text
  }
}

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out.setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]

# CLOCK TREE
report_clock_latency -corner slow > $out.clock.txt
report_clock_skew -corner slow >> $out.clock.txt

# AREA
# Fill cells are left out, as in the plan's utilization
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if {[string match sg13g2_antenna* $name]} {
    incr diodes
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    incr buffers
  }
}

# SUMMARY
set summary [open $out.summary w]
puts $summary [format "setup WNS %.3f ns, TNS %.2f ns (slow)" $setup_wns $setup_tns]
puts $summary [format "hold WNS %.3f ns (slow), %.3f ns, TNS %.2f ns (fast)" $hold_slow $hold_fast $hold_tns]
puts $summary [format "cells %d (buffers and delays %d, diodes %d), cell area %.0f um2, macro area %.0f um2" \
  $cells $buffers $diodes $cell_area $macro_area]
puts $summary [format "core %.2f x %.2f um, utilization %.1f %%" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
