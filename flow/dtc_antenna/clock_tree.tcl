# GATED TREES
source [file join [file dirname [info script]] .. gated_trees.tcl]

# LANE CLOCK
# The tree from the lane_clk pin then takes the gates as sinks
set lane_net [[[ord::get_db_block] findBTerm lane_clk] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list [$lane_net getName]]]]
