source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(FLOW_PLACED)

# TIMING
# Clocks are ideal before the tree; the SDC brings uncertainty and derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout} \
  -format full_clock_expanded > $out.setup.txt
report_checks -path_delay min -group_path_count 10 > $out.hold.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]

# AREA
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
  }
}

# OUTPUTS
write_def $out.def
write_verilog $out.v
write_db $out.odb

set summary [open $out.summary w]
puts $summary [format "setup WNS %.3f ns, TNS %.2f ns" $setup_wns $setup_tns]
puts $summary [format "cells %d (flops %d), cell area %.0f um2, macro area %.0f um2" $cells $flops $cell_area $macro_area]
puts $summary [format "core %.2f x %.2f um, utilization %.1f %%" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
