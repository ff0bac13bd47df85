# SPARE CELLS
source [file join [file dirname [info script]] .. spare_cells.tcl]

# TIE CELLS
source [file join [file dirname [info script]] .. tie_share.tcl]
