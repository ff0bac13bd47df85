# GATED LEAVES
if {[info exists ::env(FLOW_GATED_LEAF_CAP)]} {
  source [file join [file dirname [info script]] gated_leaves.tcl]
}

# UNGATED LEAVES
if {[info exists ::env(FLOW_UNGATED_LEAVES)] && $::env(FLOW_UNGATED_LEAVES)} {
  source [file join [file dirname [info script]] ungated_leaves.tcl]
}

# DUTY-CYCLE CHAINS
if {[info exists ::env(FLOW_DUTY_TARGET)]} {
  source [file join [file dirname [info script]] duty_chains.tcl]
}

# PORT BUDGETS AND REPAIR
source [file join [file dirname [info script]] .. post_cts.tcl]

# PARTITION DIODES
source [file join [file dirname [info script]] diodes.tcl]
