# CLOCK LEAVES
if {[info exists ::env(FLOW_CLOCK_LEAF_CAP)]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
}

# PORT BUDGETS
# The port delays count from the clock's mean arrival at the port registers,
# which the SDC finds only once the tree is built. Reading it again defines
# the clocks afresh, so they are made propagated again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY CLOCKS
if {[info exists ::env(FLOW_MEMORY_CLOCK_ADVANCE)]} {
  source [file join [file dirname [info script]] memory_clocks.tcl]
}

# TIMING REPAIR
repair_timing_helper

# POWER RECOVERY
# Cells off the critical paths are sized down, while setup keeps the level's
# stated margin in hand at the slow corner
if {[info exists ::env(FLOW_RECOVER_MARGIN)]} {
  repair_timing -recover_power 100 -setup_margin $::env(FLOW_RECOVER_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
