# PORT BUDGETS AND REPAIR
source [file join [file dirname [info script]] .. post_cts.tcl]

# PARTITION DIODES
source [file join [file dirname [info script]] diodes.tcl]
