# BAD INPUT
# The first cell behind u_ant1's load_strobe pin at 9 ns, so that the load
# bus misses setup across the partition's port
set cell [get_fanout -from [get_pins u_ant1/load_strobe] -levels 1 -only_cells]
set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
  -to [get_pins -of_objects $cell -filter "direction == output"] 9.0
