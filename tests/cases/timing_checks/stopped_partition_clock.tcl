# BAD INPUT
# The outputs of the cells on the partition's lane_clk pin held at 0, as if
# the tree were tied off behind its first stage
foreach cell [get_fanout -from [get_ports lane_clk] -levels 1 -only_cells] {
  set_case_analysis 0 [get_pins -of_objects $cell -filter "direction == output"]
}
