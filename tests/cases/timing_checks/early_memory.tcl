# BAD INPUT
# Every cell on the clock path of the top's first history RAM takes no
# delay, so that its clock pin comes far before every register
set pin [get_pins {u_lane_bus.g_history[0].u_ram.u_macro/A_CLK}]
foreach cell [get_fanin -to $pin -only_cells] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach output $outputs {
      set_assigned_delay -cell -from $input -to $output 0
    }
  }
}
