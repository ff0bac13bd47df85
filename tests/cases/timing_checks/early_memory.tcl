# BAD INPUT
# Every buffer and inverter on the clock path of the top's first history
# RAM, back to the first cell of another kind, takes no delay, so that its
# clock pin comes far before every register
set pin [get_pins {u_lane_bus.g_history[0].u_ram.u_macro/A_CLK}]
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    break
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_lib_cells -of_objects $cell] name]]} {
    break
  }
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  set_assigned_delay -cell -from $pin -to $driver 0
}
