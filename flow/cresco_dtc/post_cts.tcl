# UNGATED LEAVES
source [file join [file dirname [info script]] ungated_leaves.tcl]

# PORT BUDGETS AND REPAIR
source [file join [file dirname [info script]] .. post_cts.tcl]

# PARTITION DIODES
source [file join [file dirname [info script]] diodes.tcl]
