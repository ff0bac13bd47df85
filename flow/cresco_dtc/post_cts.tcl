# GATED LEAVES
if {[info exists ::env(FLOW_GATED_LEAF_CAP)]} {
  source [file join [file dirname [info script]] gated_leaves.tcl]
}

# PARTITION DELAY
source [file join [file dirname [info script]] partition_delay.tcl]

# DUTY-CYCLE CHAINS
source [file join [file dirname [info script]] duty_chains.tcl]

# CLOCK BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

# PORT BUDGETS AND REPAIR
source [file join [file dirname [info script]] .. post_cts.tcl]

# PARTITION DIODES
source [file join [file dirname [info script]] diodes.tcl]
