# BAD INPUT
# The cell that drives u_ant2's lane_clk pin at 1.5 ns, so that u_ant2, and
# any partition on the same branch, comes late against the rest of the tree
set driver [get_fanin -to [get_pins u_ant2/lane_clk] -levels 1 -only_cells]
set output [get_pins -of_objects $driver -filter "direction == output"]
foreach input [get_pins -of_objects $driver -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $output 1.5
}
